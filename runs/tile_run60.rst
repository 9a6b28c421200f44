Tile run 60 and top run 35: both levels from an empty build
===========================================================

Run 60 builds the tile of run 59 again, from an empty build folder, after that run was lost
with its machine at global route (:doc:`tile_run59`). It is the same commit of RTL and flow
(423b3d5 on the branch that carries the RTL of commit 88d2a9c, with main's flow of commit
0dd47f9, whose flow, constraints and scripts equal those of run 59's commit 1be17fb). The top,
run 35, is built beside it in the same folder as the flow's make rules order them: synthesis and
placement on the tile's floorplan views, the tree and global route on the views of the tile's
tree.

Commands, on a clean worktree of that commit::

  make -j2 tile-grt top-grt BUILD=... THREADS=8 TOP_THREADS=4
  make tile-final BUILD=... THREADS=10 SKIP_REPORT_METRICS=1

Run 60 uses 8 threads where run 59 used 4, so its placement is not expected to equal run 59's.
The top brings the placement and routing changes made since run 34: the control and ingress
stations on the quarter nodes (design review R21) and each pair reset register fenced at its
pair's ``rst_n`` pin height.

Tile to global route
--------------------

The tile's figures equal run 59's up to the tree, at 8 threads as at 4: placement repair ends at
0.0 ps, the tree's repair at +0.6 ps with hold -29.1 ps left and 1,696 hold buffers, and the tie
split adds 73 ties. Global route needed 29 extra iterations of its first pass and 23 of its
second, then ended without overflow (M2 39.5%, M3 43.8% used).

.. list-table:: Tile at SS, the flow's figures
   :header-rows: 1

   * - Stage
     - Run 58
     - Run 60
   * - placement repair
     - -60.3 ps
     - 0.0 ps
   * - tree and its repair
     - -19.7 ps, hold -43.2 ps, 1,677 hold buffers
     - +0.6 ps, hold -29.1 ps, 1,696 hold buffers
   * - global route, before its repair
     - not recorded
     - -111.7 ps, TNS -24,849.8 ps, 874 endpoints
   * - global route, after its repair
     - -129.0 ps, hold -9.5 ps, 493 hold buffers
     - -25.1 ps, TNS -97.8 ps, 8 endpoints (``g_lane[1].u_multiplier/ir_high[23]``); hold met
       with its 12 ps margin, 548 hold buffers

Run 57 read -54.7 ps at the same point. The tree and global route together took 42 minutes at 8
threads on this machine (run 57: 1 h 22 min).

Top to global route
-------------------

The top's trunk hangs the ingress station of pair 2 on quarter 1's node and the egress stations of
pairs 0 and 1 on the nodes of quarters 3 and 2 (27 nodes, 30 register taps, 8 tile pins).

.. list-table:: Top at SS, the flow's figures (tile views of run 60's tree)
   :header-rows: 1

   * - Stage
     - Result
   * - tree, before its repair
     - -129.0 ps at ``u_tile6/din_valid``, 471 endpoints
   * - tree, after its repair
     - -4.9 ps, 12 endpoints (``u_egress_merge/gen_pair[0].u_station/hop_word[56]``); hold
       -23.2 ps against its 20 ps margin at the same station's scan inputs, 2,756 hold buffers
   * - global route, before its repair
     - -24.8 ps, 167 endpoints
   * - global route, after its repair
     - -2.3 ps at one endpoint (``u_tile7/bist_start``); hold met with its 20 ps margin, 142
       hold buffers

The top's global route had no overflow and needed no extra iteration. The whole top, from
synthesis to global route, took 23 minutes at 4 threads beside the tile.

Restart of the detailed route
-----------------------------

The first ``make tile-final`` after global route started the tile again from its floorplan,
because ``scripts/restore_mtime.py`` gives each file the date of the last commit that touched it,
and a commit that added the top's bump array to the floorplan settings was followed by one that
took it out again. The floorplan inputs' content was unchanged. We stopped the run after two
minutes of its new global placement, set the dates of the saved databases back into stage order
(the floorplan and the first two placement steps, which had been written again, are deterministic
and were left as written), and checked with ``make -n`` on every flow stage of both levels that
nothing would run again before the detailed route. The floorplan check now compares a hash of its
inputs' content, kept beside the floorplan, and falls back to the dates only where a floorplan has
none (commit 277e331).

Detailed route
--------------

``make tile-final`` at 8 threads (``SKIP_REPORT_METRICS=1``): the detailed route took 1 h 24 min
35 s at 636% CPU with a peak of 39.8 GB (``/usr/bin/time``'s 39,808,720 KB), and ended with no
violation after eight iterations:

=====================  ==========
Iteration              Violations
=====================  ==========
0 (initial route)      18,014
1                      2,991
2                      2,131
3                      94
4 (guide tiles)        11
5 (guide tiles)        5
6 (guide tiles)        5
7 (stubborn tiles)     0
=====================  ==========

Wire length 751,179 um (M3 314,419 um, M2 154,523 um), 1,094,240 vias, no antenna violation.
Fill, the final report and the GDS merge took 6 minutes more. The routed tile is drawn in
``doc/images/ulsc_tile_run60.png`` (``make layout-map-tile LAYOUT_TILE_RUN=60``): 107,729 cells and
the 16 macros, densest 2.5 um bin 89%.

No ECO stage ran in this pass. The routed database stands in the ECO variant's place (links to the
base results), its views were written from it, and the tile's whole sign-off runs on it, so that
the ECO that follows can take the sign-off's parasitics.

Timeline
--------

Every step that the flow timed, from the tile's logs (``scripts/stage_timeline.py``, the routed
views' sessions at 4 threads and the floorplan and tree views' at 8 given by hand, since their
logs state none). Start times count from the first step's start (2026-12-23 20:24 UTC). The
killed restart overwrote the logs of ``3_3_place_gp`` and ``3_6_place_repair_timing``, which are
left out; the make output of the first pass gives them as 9 min 19 s at 260% CPU and 2.3 GB, and
5 min 08 s at 269% and 1.8 GB. The floorplan rows are those of the restart, whose databases
replaced the first ones, and the 25 minutes between global route and detailed route are the
restart.

=======================  =======  =======  =========  =======  ====  ===========
Stage                    Variant  Start    Wall time  Threads  CPU   Peak memory
=======================  =======  =======  =========  =======  ====  ===========
1_1_yosys_canonicalize   base     0:00:00  0:00:07    1        100%  0.2 GiB
1_2_yosys                base     0:00:10  0:04:34    1        101%  1.5 GiB
1_synth                  base     0:04:47  0:00:13    8        99%   0.9 GiB
abstract_plan_all        base     0:07:12  0:00:17    8        100%  1.0 GiB
abstract_plan_slow       base     0:07:29  0:00:20    8        238%  0.7 GiB
abstract_plan_fast       base     0:07:49  0:00:21    8        220%  0.8 GiB
abstract_plan_typ        base     0:08:10  0:00:20    8        208%  0.8 GiB
3_4_place_resized        base     0:17:10  0:02:31    8        157%  1.5 GiB
3_5_place_dp             base     0:19:45  0:03:03    8        135%  1.7 GiB
4_1_cts                  base     0:28:13  0:08:14    8        227%  2.4 GiB
abstract_tree_all        base     0:36:30  0:00:20    8        99%   1.0 GiB
5_1_grt                  base     0:36:36  0:34:20    8        178%  3.8 GiB
abstract_tree_slow       base     0:36:50  0:00:36    8        262%  1.2 GiB
abstract_tree_fast       base     0:37:27  0:00:32    8        270%  1.2 GiB
abstract_tree_typ        base     0:37:59  0:00:38    8        279%  1.2 GiB
2_1_floorplan            base     1:12:32  0:00:24    8        165%  1.2 GiB
2_2_floorplan_macro      base     1:13:00  0:00:13    8        99%   0.8 GiB
2_3_floorplan_tapcell    base     1:13:16  0:00:11    8        99%   0.8 GiB
2_4_floorplan_pdn        base     1:13:30  0:00:17    8        99%   1.0 GiB
3_1_place_gp_skip_io     base     1:13:58  0:00:12    8        99%   0.8 GiB
3_2_place_iop            base     1:14:13  0:00:12    8        99%   0.8 GiB
5_2_route                base     1:22:06  1:24:35    8        636%  38.0 GiB
5_3_fillcell             base     2:46:45  0:00:20    8        97%   1.2 GiB
6_1_fill                 base     2:47:15  0:00:15    8        100%  1.0 GiB
6_report                 base     2:47:35  0:05:11    8        117%  4.2 GiB
6_1_merge                base     2:52:58  0:00:13    1        99%   1.0 GiB
abstract_all             base     2:53:39  0:00:26    4        99%   1.6 GiB
abstract_slow            base     2:54:05  0:01:11    4        155%  1.7 GiB
abstract_fast            base     2:55:16  0:01:14    4        152%  1.7 GiB
abstract_typ             base     2:56:30  0:01:13    4        175%  1.7 GiB
sum of the stages                          2:32:31                   38.0 GiB
first start to last end                    2:57:43
=======================  =======  =======  =========  =======  ====  ===========

Left out: 3_3_place_gp.log, 3_6_place_repair_timing.log.

Against run 57 on the previous machine (4 h 32 min of timed steps, 4 h 55 min from first start
to last end, detailed route 1 h 36 min at 10 threads and 37.8 GiB), the same stages took about
2 h 47 min with the two steps left out added back, and the detailed route 1 h 25 min at 8 threads
and 38.0 GiB.

Sign-off of the routed tile, before its ECO stage
-------------------------------------------------

``signoff run signoff/ulsc_tile.toml -D build=... --record`` on the routed database (standing in
the ECO variant's place). A first call at ``-j 6`` was killed by the machine's out-of-memory
killer after 2 minutes (its own process at 8.9 GB beside the top's detailed route) and was
started again at ``-j 4``. Checks in the order they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, placement, size, structure, grid, design, equiv, lvs, crossings, parasitics,
       corners, coverage, exceptions, constrained, sdc, macros, routing
     - pass
     - 93,280 cells against the 200,000 planned; routing passes after 48 minutes of the call
   * - clocks
     - pass on its own items (15 of 16); the run fails the check only because the pending row
       ``ulsc_tile:clocks`` now covers nothing, and the row is removed
     - every port register within the window at every corner (run 57e: 30 outside at SS)
   * - slack
     - open
     - setup -24.4 ps at SS in func and mbist, 10 endpoints, TNS -114.4 ps, all from ``rst_n`` into
       the sorter's descriptor store; hold -0.5 ps at FF at one endpoint in every mode
       (``u_sorter/u_decoder/section_final`` to ``u_store/entry[600]``); met at TT and in shift
       for setup
   * - electrical
     - open
     - 30 pins over the 320 ps slew limit at SS and FF, 27 at TT, in every mode; worst
       ``u_engine/place17180/A``, 351.9 ps at FF

The worst setup path at SS, from ``setup.rpt``::

  rst_n (in)                          0.6151   (300 ps input delay after the reference register)
  input173/Y (BUFx12)                 0.6622
  place22746/Y (BUFx5)                0.7948
  place22737/Y (BUFx6f, 80 loads)     0.8431   slew 100.1 ps
  u_sorter/u_store/_14602_/Y (OA211)  1.0329
  ...
  u_sorter/u_store/valid[15]/D        1.1319   required 1.1074, slack -0.0244

The twiddle and lane paths that ended run 57e (-22.7 ps) now meet. What is left is the reset's
placement buffer tree into the descriptor store, one hold endpoint and the slew pins, which are
the ECO stage's work: a buffer split on the 80-load net, a hold buffer and slew repair on the
sign-off's parasitics.

The call went on with power (157.9 mW at ``func``, an estimate on the fakeram views), bench,
rtl (57 of 36,192 compare points on 20,000 random cycles, the rest proved), ir, gatesim, drc and
mutants, each a pass, and ended after 1 h 14 min::

  SIGNOFF FAIL ulsc_tile (not signed off): 25 passed; failed: clocks; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only on the pending row that it no longer needed, which is removed, so with the
pending list as committed the same figures read OPEN on slack and electrical alone. The figures
are in ``runs/signoff.csv``.

Top run 35: detailed route and ECO stage
----------------------------------------

The top's detailed route ran at 4 threads from 23:11 to 00:02 (51 minutes, beside the tile's
finish and CI's dry run; run 34 took 2 h 15 min on the previous machine) and ended with no
violation after its fourth iteration. Its ECO stage took the views of the routed tile (run 60,
written from the routed database before the tile's ECO) and read, at the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Step of the ECO stage
     - Setup at SS
     - Hold at FF
   * - before
     - -97.3 ps, TNS -4,141.5 ps
     - -28.7 ps, TNS -107.5 ps
   * - after the reset register edit (``top_reset_skew.tcl``)
     - unchanged: no pair reset pin misses
     - unchanged
   * - after repair (10 ps setup margin, 5 ps hold margin, 10% slew margin)
     - -93.0 ps at ``u_tile6/din_valid``, TNS -303.1 ps, 7 endpoints
     - +5.2 ps

The pair reset paths, -53.9 ps in run 34's sign-off, no longer appear among the misses. The tile
input paths do: the routed tile's view asks more of its inputs than its tree view did, on which
the top was placed, routed and repaired.

=====================  ========================  ====================
Routed tile run 60     tree view (``4_cts``)     routed view
=====================  ========================  ====================
mean register latency  294.1 ps                  274.3 ps
setup at din_valid     128.3 ps                  171.9 ps
setup at dsc_valid     27.6 ps                   63.7 ps
setup at rst_n         236.4 ps                  279.7 ps
=====================  ========================  ====================

So the top loses about 64 ps at ``din_valid`` between the views (43.5 ps of setup and 19.8 ps of
earlier tile clock), which its repair, working on the tree view until global route, never saw.
The tile meets its own 300 ps input budget at these pins, so the miss is the budget's: the top
leaves less than 300 ps. The fix is the one the hand-off plan names, the tile's ECO against the
budgets that the routed top leaves (``make tile-budgets``, ``ULSC_TILE_BUDGETS``), which shortens
the tile's input paths where the top needs it.

After its route the ECO stage read -96.6 ps at SS (TNS -308.6 ps) and +5.6 ps of hold at FF at the
flow's extraction, in 59 minutes from the routed top (its router reached no violation after four
iterations).

Top run 35: sign-off's timing checks
------------------------------------

``signoff run signoff/ulsc_top.toml -D build=... -j 8 --only
slack,clocks,electrical,ir,power,routing,lvs,macros,grid,parasitics,corners,sdc,constrained,exceptions``
on the ECO stage's database, with the views of routed tile run 60 (its own folder, no record):

- slack: open. Setup -96.6 ps at SS in func and mbist, 7 endpoints, TNS -308.5 ps; met at TT and
  FF and in shift; hold met in every mode at every corner. The misses, from ``setup.rpt``:

  ==========================================================  ===================  ========
  Start                                                       End                  Slack
  ==========================================================  ===================  ========
  ``u_ingress_dist/gen_pair[3].u_station/u_stage/out_data[77]``  ``u_tile6/din_valid``  -96.6 ps
  the same                                                    ``u_tile7/din_valid``  -73.6 ps
  ``u_mbist_ctrl/bist_start[6]``                              ``u_tile7/bist_start`` -67.2 ps
  the same                                                    ``u_tile6/bist_start`` -66.7 ps
  the same                                                    ``u_tile1/bist_start`` -2.7 ps
  ==========================================================  ===================  ========

- electrical: every slew and capacitance item passes (run 34: 15 scan-enable pins at FF); the
  check failed only on its pending row, which is removed.
- The core reset's one-period bound, from ``rst_n`` to the synchronizers' first stages, reads
  +87.3 ps at SS, +242.4 ps at TT and +325.0 ps at FF on this routed top (+11.6 ps at SS at global
  route on run 32), so the row ``lock_reset_budget`` is removed.
- power and ir: not run. The tile's ECO stage had started and taken down the links that stood for
  its ECO variant, so the tile's GDS was missing when they began, and both stopped with an error.
  The top's ir with the bump sources is still to run.
- lvs: not run, for the same missing GDS.
- clocks, grid, parasitics, corners, sdc, constrained, exceptions: pass.
- macros: fails on the tile's LEF. The routed view's LEF carries obstructions on the threshold
  implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and one more) that the tree view's LEF, with which
  the top was placed and routed, does not. The flow's comment that the three view sets share one
  LEF no longer holds, and the view step must write the same LEF at every stage (or the top must
  take the routed LEF from its floorplan on, as run 34 did).
- routing: stopped with an error. One of its router sessions was killed by the out-of-memory
  killer (exit -9) beside the tile's ECO route at 8 threads, so it has no verdict.

The call ended ``SIGNOFF FAIL`` (7 checks passed; macros and electrical failed, electrical only
on its stale pending row; power, ir, lvs and routing could not run; slack open).

Once the tile's ECO route was stopped, ``--only power,ir,lvs,routing`` ran again on the same top
database with a build folder of links that gives the routed tile's GDS in the ECO variant's place
(``-j 10``, 19 minutes). All four pass:

- power: the top's own 23.2 mW (the tiles come in at their own run's power), an estimate;
- ir, fed at the plan's bumps (891 points on each rail, three under each of 297 pads): VDD 0.93%
  (6.52 mV), VSS 1.05% (7.32 mV), against the top's 2.0% share. Run 34, fed over the whole M9
  straps, read 0.84% and 0.92%. Our own analysis on run 35's placement read 1.73% and 1.72%
  (``runs/top_ir.rst``), so it is the more pessimistic of the two;
- lvs: passes (metal and vias traced to every pin, the tiles as black boxes);
- routing: passes, no router marker, no open or short.

Tile run 60: ECO stage
----------------------

``make tile-eco`` at 8 threads, on sign-off's SS and FF parasitics of the routed tile (newer than
the database, so ``flow/eco.mk`` takes them), started at 01:08 once the tile's sign-off and the
top's ECO stage had ended. Its repair, from ``6_eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold (SS / FF)
   * - before
     - -35.9 ps, TNS -321.9 ps (sign-off read -24.4 ps on the same parasitics; the ECO times the
       flow's constraints)
     - +1.8 / -0.5 ps
   * - slew repair (5% margin)
     - 4 nets over, 5 buffers inserted
     -
   * - setup and hold repair
     - 0.0 ps after 15 resizes and 14 pin swaps
     - +5.7 / +5.1 ps after 12 hold buffers
   * - in all
     - 17 cells inserted, 10 resized
     -

The ECO's route walked the whole tile again, as in run 57e, and was stopped during its initial
pass (about 8 minutes in), since it could not end before this record; the routed tile of this
pass is therefore the one before its ECO. The repaired database was not kept. The next pass runs
the ECO stage again with the port budgets of the routed top (``make tile-budgets``), so that it
closes the tile inputs that top run 35 misses as well.
