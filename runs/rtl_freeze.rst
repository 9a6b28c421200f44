RTL freeze
==========

The RTL is frozen at commit 5b45f75. Every later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, and is listed here with it.

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - fa9529c
     - egress hop on credits into a three-place queue per station
     - the placed top missed by -2,476.8 ps on the registered egress offers (run 18); the hop
       then met at placement (run 20, design review R15)
   * - 5b45f75
     - ``reset_dist`` keeps one reset register for the spine and one for each tile pair
     - synthesis merged the copies into one register driving every reset of the spine and the
       eight tiles, -93.3 ps at placement (run 20); the kept copies read -30.4 ps (spine) and
       -8.0 ps (pair) in run 22

The bench fix of the same commit (the table preload after the power-up reset) changes no RTL.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ee195f0
     - ``twiddle_phase`` adds the four chunk products in pairs in stage A3, so stage A4 adds
       two words and the lane offset; latency and the result modulo 2^40 are unchanged
     - run 51's worst path at global route, -44.7 ps over 30 cells from ``chunk_product[1]``
       to ``phase[26]`` (``5_global_route.rpt``); the engine's unit benches at 1, 2 and 3 lanes
       are bit-exact, and the ten bench runs pass with the cycle counts of the freeze
   * - 20e0a1c
     - ``engine_address`` registers only the choice of H (``carrier_n1536``) and bits 12:1 of
       the four pair offsets, and writes the fixed values (H of 768 or 1024 words, offset bit 0 of
       0, 1, 0, 1) as constants; no change of function or latency
     - the sign-off's ``rtl`` check on the netlist after floorplan (trial 54): the lane output
       index bit ``a2_index[0]`` differs from the RTL, because the RTL held constant bits in
       registers that synthesis removes (``runs/tile_array_names.rst``); with the change the
       check passes (trial 56). The engine's unit benches at 1, 2 and 3 lanes are bit-exact, and
       the ten bench runs pass with the cycle counts of the freeze

Function at the freeze
----------------------

The ten bench runs pass at both levels, and also from random and all-ones starts of every
variable (``+verilator+rand+reset`` 1 and 2) on the RTL bench. Mutants and coverage of the
frozen RTL are in the README's table with the run that gave them.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Basis
   * - tile
     - 205.44 x 252.288
     - 51,830
     - 52% utilization (cells with taps and macros over the core) after the tree and the
       global-route repair, run 15; the flow's report: ``Design area 27016 um^2 52%
       utilization``
   * - top (die)
     - 451.2 x 1085.184
     - 489,634
     - eight tiles in four mirrored pairs, a 40.128 um spine, channels of 11.904 um and strips
       of 20.16 um north and south

Run 51 adds 0.192 um between macros stacked in a column (the router could not keep M4 spacing
at each ``fakeram_256x64``'s lowest pin against the macro below) and becomes 204.48 x 253.44 um
(51,823 um2); the top's die becomes 449.28 x 1,089.792 um (489,622 um2). The routed tile of run
50 reads 51.4% at sign-off (cell area 14,702 um2 with the macros' 11,938 um2 over a core of 51,802
um2, whole sign-off run of ``runs/first_signoff.rst``).

The tile outline of 205.44 x 252.288 um gives 52% at run 15 and 51.4% routed (run 50). Run 51's
outline, 204.48 x 253.44 um, keeps the core area within 0.02% and adds the macro gap; it is the
one proposed for the limits, and its routed utilization is not measured yet. It is about 1.2:1 against the plan's 2:1, since the tile has about four times the planned
cells (``signoff/pending``: ``tile_aspect``, ``ulsc_tile:size``). The routed tile's final figure
will replace run 15's once its detailed route ends.
