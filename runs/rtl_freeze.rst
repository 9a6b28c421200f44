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
   * - 2f03177
     - ``reset_sync`` takes each reset pin as the data input of a plain two-flop synchronizer,
       whose flops have no reset, instead of as the synchronous reset of both flops; assertion
       now takes two edges, as release does. The sign-off's crossings list both pins as
       two-stage synchronizers
     - design review R18: the second stage sampled the pin directly, so the five reset copies
       of ``reset_dist`` could resolve apart. The gate-level reset bench (one- and three-cycle
       pulses at eight phases, a flop model that resolves late) passes, 3 seeds; with the
       frozen synchronizer it fails with copies that differ (``make reset-bad``). With the extra
       edge the bench's ``core_reset`` run failed at its two three-cycle resets (ports open in
       the cycle in which ``rst_n`` rose), so the shortest legal reset is now four cycles
       (86ea22b). The ring unit bench (plain and three jitter seeds) and the four-state run
       (968 ``clk`` and 214 ``ring_clk`` cycles, no unknown control output) pass
   * - 07dfb5f
     - ``merge_station``: an idle station holds both tiles' readies high and takes a header
       from either tile at the first edge; headers from both tiles in one cycle are split, the
       partner's waiting in a held register until the granted tile's section has passed
     - design review R17: a partner's header after an idle gap reached ``eg_valid`` on the
       fourth edge. The latency check in ``workload`` and ``backpressure`` (``make -f
       tb/bench.mk latency``) passes, worst 3 edges over 34,176 and 5,696 beats, and fails on
       the frozen RTL at 4 edges; the egress handshake of ``make port-stages`` passes (6,285
       beats, worst 3) and fails on the frozen station (105 headers at 4 edges); the egress unit
       bench bounds the latency at three edges (3 seeds pass, the frozen station fails)
   * - a995cc7
     - ``twiddle_gen`` applies the octant's swap and signs at the table entry register (stage T2),
       so stage T4 adds three registers (signed base with the rounding half, the two correction
       products); the sine's 2^14 E term goes into the high operand as C[15:10] - 128.
       ``fft_engine`` bars a pass's first read on a registered ``drained`` flag instead of a
       compare of ``inflight``. No change of function or latency
     - sign-off of tile run 57e, func at SS (``timing/func/SS/setup.rpt``): -22.7 ps from
       ``g_twiddle[1].u_twiddle/octant_3[0]`` through the unfolding's selects to
       ``coefficient_real[15]`` (also ``coefficient_imag[9]`` -16.8 ps and ``coefficient_real[13]``
       -9.2 ps), and -8.2 ps from ``inflight[1]`` to ``u_queue/data[5][33]`` with 18 more
       ``data[5]`` bits; one ECO pass of sizing and cloning left them. Checked as listed under
       the twiddle change below
   * - 3403798
     - ``fft_engine`` registers each lane's coefficient and sample once more beside its
       multiplier (stage d + 6). The tags, gather, butterfly locations and queue load follow a
       stage later, and the model's read-to-write delay goes from 17 to 18 cycles: one cycle a
       pass, 9,875 cycles for the reference symbol (was 9,845), 59,250 for six AxC against 60,268.
       Products are bit-exact
     - tile run 58 at global route, after repair: -129.0 ps from
       ``g_twiddle[0].u_twiddle/coefficient_real[17]`` to
       ``g_lane[0].u_multiplier/ir_high[18]``, with nets of 42.2 and 58.7 um across the middle
       macro column between the generators and the multipliers. Checked as listed under the
       coefficient register below
   * - 785d829
     - ``write_queue`` gives ``read_blocked``, formed without ``read_valid`` and with the fullness
       test read from slot 6 - r of its gap-free fill; ``fft_engine``'s hold enable is
       ``!issue_valid || !(barrier || read_blocked)``. No change of function or latency
     - tile run 58 at global route, placement parasitics: -56.1 ps from ``issue_valid`` through
       ``read_valid``, the queue's slot selection and the bubble to the hold enable and
       ``issue_tag[9]``, whose last repeater drives 35 fF

Both changes were checked together at commit 86ea22b, which also holds the four-cycle shortest
reset of the specification and the bench:

- ``signoff run signoff/ulsc_top.toml --only lock,design,bench,mutants -j 3`` (61 minutes beside
  other jobs): the ten bench runs pass with 764,419 cycles against 764,410 at the freeze, and
  59,292 symbol cycles and 2,566 MBIST cycles as before (132 s of runs). ``signoff run
  signoff/ulsc_tile.toml --only lock,design,bench -j 3`` passes the same runs.
- The top's mutant check passes on its ratios with 26 of 30 and 17 of 20 caught, against 27 and
  18 in the whole run of this pass. Survivors 10, 13, 28 and 92 are those listed before, and 101
  is the former 102 (the address generator's start). Two are new. Survivor 26 is the ring
  bridge's event synchronizer without its ring reset; its input is cleared by the same reset on
  ``clk`` within about three ``clk`` cycles, and a legal ring reset of four ``ring_clk`` cycles
  flushes both stages, which is argued from the RTL and not proved. Survivor 99 is the control
  port's skid valid without its core reset. It shows only when a core reset comes while a
  control word waits in that skid, and no bench run does that yet; it needs a better test.
- ``signoff run signoff/ulsc_top.toml --only coverage -j 3``: lines 99.96% and branches 99.59%,
  every line and branch of the new station and synchronizers reached.
- The spine unit benches (ingress, control and egress at three seeds, and the top smoke bench)
  pass.

Not run on the new RTL: the gate-level runs, coverage of the tile, the tile's mutant check, and
the crossings and timing checks, which need a netlist and layout of the new RTL (the next top
run). The crossings entries were read by ``signoff validate`` only.

The twiddle change and the drained flag
---------------------------------------

Commit a995cc7 is checked on the RTL only. It stays off the main line until the tile is rebuilt
with it (tile run 58), since the routed tile of run 57e must match the RTL that sign-off reads.

- The engine's unit bench (``tb/unit/engine/run.sh``, Verilator and the four-state Icarus run) is
  bit-exact in all 60 steps at 1, 2 and 3 lanes, and every step line (exponent and cycle count
  against the model) equals that of the frozen generator. The reference symbol takes 19,098
  cycles at one lane and 9,845 at two and three. The three-lane run fails its own rate bound
  (nine AxC symbols in 88,605 cycles against 60,268), as at the freeze.
- ``make -C tb/unit/tile all``: the five benches pass.
- ``signoff run signoff/ulsc_tile.toml --only design,bench -j 4``: design and the 13 bench runs
  pass, with 59,292 symbol cycles, 139,360 bench cycles and 2,566 MBIST cycles, the figures of
  the freeze.
- ``signoff run signoff/ulsc_tile.toml --only mutants -j 4`` (18 minutes): passes with 29 of 30
  and 19 of 20 caught. Survivors 17 (the ring node's read word, proved equivalent by ``make
  formal``) and 92 (``job_controller``'s ``match_ready`` stuck at 1) are those of the sign-off
  run of 57e. Mutant 5 fell in the new ``real_word_2`` register and was caught.
- ``make model-test``: 236 tests pass.

The flow's synthesis of run 58 against run 57's, timed in OpenSTA at SS with ideal clocks and
no wires (so the figures show the depth of the logic, not the routed slack):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 57 (frozen RTL)
     - Run 58 (commit a995cc7)
   * - ``coefficient_real`` and ``_imag``
     - 736.9 ps, 24 cells, from ``octant_3[0]``
     - 683.7 ps, 21 cells, from ``real_low_3[15]``
   * - Correction products (stage T3)
     - 757.9 ps, 22 cells (``angle_sine_high``)
     - 723.8 ps, 24 cells (``real_low_3``)
   * - ``u_queue/data`` from the in-flight count
     - 603.3 ps, 20 cells, from ``inflight[2]``
     - 558.4 ps, 17 cells, from ``drained``
   * - ``u_queue/data``, worst of all
     - 603.3 ps
     - 618.3 ps, 16 cells, from ``pass_radix[1]`` (588.7 ps in run 57)

The unfolding's selects and their fan-out to 246 select inputs are gone from stage T4. On the
routed tile the five cells after ``octant_3[0]`` (two buffers, the octant's XNOR and the gates
that we read as select and complement) took 221 ps of the 810 ps from its clock pin to
``coefficient_real[15]``; an estimate without placement shows little of that fan-out. The queue's worst path now starts at ``pass_radix``, which is
30 ps longer than in run 57's synthesis with no change to its logic. Not run on the new RTL: the
gate-level runs, coverage, equivalence, the ``rtl`` check and every layout check, which wait for
the rebuild.

The coefficient register and the hold enable
--------------------------------------------

Commits 3403798 and 785d829 were checked together on the RTL, and the lane register alone with
the engine's unit bench. The tile run 58 record, section "Coefficient register", has the cycle
table and the synthesis figures.

- The engine's unit bench is bit-exact in all 60 steps at 1, 2 and 3 lanes, in Verilator and
  Icarus, with every cycle count equal to the model's. The reference symbol takes 19,124 cycles
  at one lane and 9,875 at two and three. The three-lane run fails its own rate bound (88,875
  cycles for nine AxC), as at the freeze.
- ``make -C tb/unit/tile all``: the five benches pass.
- ``signoff run signoff/ulsc_tile.toml --only bench,coverage,design -j 4``: design and the 13
  bench runs pass, with 59,472 symbol cycles (59,292 before), 139,734 bench cycles and 2,566
  MBIST cycles. Coverage reaches 100% of lines and branches.
- ``signoff run signoff/ulsc_tile.toml --only mutants -j 4`` (23 minutes): passes with 29 of 30
  and 19 of 20 caught. Survivors 17 (the ring node's read word, proved equivalent by ``make
  formal``) and 92 (``job_controller``'s ``match_ready`` stuck at 1) are those of the previous
  runs. No mutant fell in the new registers or the queue's new decode.
- ``make model-test``: 236 tests pass.

The flow's synthesis of commit 785d829 against run 58's, in OpenSTA at SS with an ideal clock
and no wires: the multipliers' half products read 764.9 ps in both, now from the lane register,
whose own path holds 65.2 ps of logic. ``issue_valid`` reaches ``issue_tag`` in 305.4 ps over
7 cells (run 58: 591.8 ps over 18), and the worst path into ``issue_tag`` falls from 630.6 ps to
549.6 ps. The unchanged generator mapped 81 ps deeper at its coefficient registers. Not run on
the new RTL: the gate-level runs, equivalence, the ``rtl`` check, the top's configuration and
every layout check, which wait for the next tile run.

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

Held off the main line: the lane input register and the twiddle unfolding
--------------------------------------------------------------------------

The changes of the two rows above and the twiddle unfolding with the registered drained flag
were merged for tile run 59 (commit 88d2a9c) and then taken off the main line again, because
CI's mutant check of the top on them failed: 25 of 30 caught over all modules, against 85%
(``build/function/ulsc_top/mutants/mutants.csv`` of the CI dry run at commit 4fa0505). The
survivors, each to get a better test before the changes return:

- 10: ``rtl/tile/butterfly.sv:248``, bit 23 of a butterfly adder input inverted in tile 4;
- 11: ``rtl/tile/twiddle_gen.sv:146``, ``real_high_3[6]`` stuck at 1 in tile 7's generator 0;
- 14: ``rtl/tile/ulsc_tile.sv:375``, tile 1's table read enable stuck at 1;
- 26: ``rtl/common/sync_2ff.sv:17``, the ring bridge's acknowledge synchronizer never reset;
- 28: ``rtl/spine/mbist_ctrl.sv:39``, ``armed[5]`` inverted in the MBIST controller;
- in control logic, 92, 100 and 102 (the weight store's read_valid reset, the control port's
  skid reset, the engine address generator's start).

The tile's own mutant check on the same RTL caught 29 of 30 and 19 of 20. The draw follows the
RTL, so the previous RTL's draw (26 of 30 at the top) is no evidence for these survivors. Tile
run 59 is built from commit 88d2a9c, so its routed tile does not match the main line's RTL
until the changes return.

A better test for survivor 11 brings the top back over its bar. The ``mbist`` case now ends with
a PUSCH section of 80 PRBs on AxC 7 (tile 7) whose subcarriers carry one tone (commit df3f27c).
A 960-point despread is the only transform in which lane 0 uses a twiddle that the stuck bit
changes (exponent 214, real part 11,099 instead of 11,098), and the tone turns the section into
an impulse, so that butterfly takes inputs near full scale while the other PRB blocks keep a
block exponent of 0 and show a change of one LSB. The mutant's own run of ``mbist`` on the
sign-off's mutant bench (``+signoff_mutant=11``) failed at beat 137 of the section, and the run
without a mutant passed with 75,607 cycles (75,071 before).

Both function checks were then run in full on commit df3f27c on 23 December 2026, with six jobs
each:

- ``signoff run signoff/ulsc_top.toml --only lock,design,bench,coverage,mutants -j 6``: every
  check passes (``SIGNOFF PARTIAL``, 26 minutes for the mutants). The ten bench runs pass with
  766,123 cycles in 92 s, with 59,472 symbol cycles and 2,566 MBIST cycles. Coverage reads
  99.96% of lines and 99.59% of branches.
- ``signoff run signoff/ulsc_tile.toml --only lock,design,bench,coverage,mutants -j 6``: every
  check passes. The same runs take 99 s, and coverage is 100% of lines and branches.
- ``make model-test check-cases``: 236 tests pass, and the committed cases equal what the model
  writes. ``make formal``: both proofs pass on this RTL and both bad cases fail.

.. code-block:: text

   ulsc_top   PASS  mutants      2 of 2 items passed, 1578 s
              all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
              control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   ulsc_tile  PASS  mutants      2 of 2 items passed, 564 s
              all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
              control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Commit 423b3d5 (RTL alone)
     - Commit df3f27c (tone section)
     - Bar
   * - Top, all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - Top, control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - Tile, all modules
     - 29 of 30 (earlier run)
     - 29 of 30
     - 26
   * - Tile, control logic
     - 19 of 20 (earlier run)
     - 19 of 20
     - 14

The survivors left at the top are 10 (bit 23 of a butterfly adder input in tile 4), 14 (tile
1's table enable stuck at 1), 26 (the second stage of the ring bridge's event synchronizer
without its ring reset), 28 (``armed[5]`` inverted in the MBIST collector's update), 92 (tile
2's weight read valid high in reset), 100 (the control port's skid valid without its core
reset) and 102 (the address generator's AxC loaded outside its start). At the tile they are 17
(the ring node's read word reset value) and 92 (the job controller's ``match_ready`` stuck at
1). Survivors 17 and 100 are proved to change no output by ``make formal``. The others change
no output that we can find and are argued from the RTL in the verification notes, section
"Mutants", not proved. The top meets its bar with no margin, so any new survivor in a later
draw fails the check.

The bench still takes 92 s against the 40 s of ``bench.seconds``, which was missed by the same
amount before this change, and the tone section adds 536 cycles. Not run: the gate-level runs
and every check that needs a netlist or layout of this RTL.
