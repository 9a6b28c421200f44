Tile floorplan bring-up
=======================

The floorplan, power grid and placement scripts were brought up before the tile RTL elaborated,
on a throwaway netlist with the tile's ports, its 16 macros under buffer and bank instance names
like the RTL's, and about 430 registers. That netlist was never committed. Four faults showed up,
each in a tool's own lines, and each was fixed in the scripts.

Rows did not cover the macro columns
------------------------------------

The first outline was 252.096 um high, a multiple of 0.192 um just above the six stacked 42 um
macros. The core is cut to whole rows of 0.27 um, so it ended below the top macro::

  [ERROR MPL-0034] Cannot place ...u_bank/g64.u_ram at (0, 210.048) (16.72, 252.048),
  outside of the core (0, 0) (127.278, 251.91).

The generator now takes the number of rows that covers the column and rounds that height up to
the grid, which gives 252.288 um.

The reserved M6 tracks were still in the grid
----------------------------------------------

``check_floorplan.py`` reported ``the M6 track grid holds 1314 reserved tracks``. The platform's
configuration sets ``MAKE_TRACKS`` with ``=``, so the design's setting never took effect. The
reservation now runs from ``FOOTPRINT_TCL``, after the platform's tracks. The check then read
``no reserved tracks in the grid``.

No cut between M5 and a one-track M6 strap
-------------------------------------------

An M6 strap must be one track (0.032 um) wide, since any wider strap covers or crowds a reserved
track. pdngen placed the straps but no cut under them, then removed them as floating::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (0.2400, 0.0640) - (0.3600, 0.0960) on VSS

The generated V5 rule asks for 0.011 um of M5 beyond the cut along the M5 strap, which leaves
the crossing, and pdngen keeps a via inside it. The platform's own single-cut via VIA56 fits, so
a hook after pdngen draws the M6 straps, one VIA56 on every crossing with an M5 strap of the same
net (7,536 cuts on the first tile), and the M6 supply pins. A first attempt also showed that
pdngen's ``-offset`` places the strap's centre line, not its edge.

End caps inside the partial blockages
-------------------------------------

Blockages of 50% density in front of the macro pin faces stopped detailed placement::

  [WARNING DPL-0004] Placed in rows check failed (2180).
  [ERROR DPL-0033] detailed placement checks failed.

All 2,180 cells were end caps standing at the edge of a macro halo, inside a partial blockage.
The blockages became soft ones (global placement only) and start beyond the end caps.

.. list-table:: Before and after, on the bring-up netlist
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Core height against the macro columns
     - 251.91 um, macro placement stopped
     - 252.18 um, all 16 macros placed
   * - Reserved M6 tracks in the tile's grid
     - 1,314
     - 0
   * - M6 supply straps after pdngen
     - none (removed as floating)
     - one VDD and one VSS strap every 1.536 um, 7,536 cuts
   * - Detailed placement
     - 2,180 cells out of rows
     - legal
   * - Global placement routability iterations
     - 37 (5 min 51 s)
     - 22

The bad case under ``tests/cases/floorplan_bad`` was run against that placed database and failed
as it should, with a mirrored macro, a pin on the west edge, ``MAX_ROUTING_LAYER`` at M7 and an
M6 strap on a reserved track.
