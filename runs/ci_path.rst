Continuous-integration path
===========================

The CI path of the tile was run from an empty build folder with the committed files, on 8
threads of the shared machine::

  make -f flow/flow.mk BUILD=build/flow/ci tile-gpl check-floorplan check-floorplan-bad

It took 1,229 s (20.5 minutes): synthesis 5 min 43 s, the floorplan stages about 3 min,
global placement 560 s, and the two floorplan checks under a minute. The signoff early runs and
the top's synthesis, which CI also runs, come on top of that.

``check_floorplan.py`` passed on the placed database (240 pins on the east edge, no reserved M6
track in the grid and none of 12,951 M6 shapes near one, 11,072 scan flops and no other flop,
utilization 50.5%, reported only). On the broken copy it failed, as it must, on the mirrored
macro and its halo, the pin on the west edge, ``MAX_ROUTING_LAYER`` at M7 and the strap on a
reserved track.

The RTL had changed since the placement run: 104,602 cells after synthesis, 12,601 um2 of cells,
30.6% SLVT. Global placement read -286.1 ps, now inside the butterfly
(``u_butterfly/pair_difference_1_real`` to ``u_butterfly/difference_sum_real``).

If CI must gain time, global placement is the place: its routability loop did not reach its
target in either run and stops only at its iteration limit.

CI time
-------

The last dry run of ``.ci/run`` (``make -j2 test THREADS=8 SIGNOFF_JOBS=6`` on a clean clone)
took about 56 minutes against the aim of 20. Make ran two jobs side by side, and the step times
below are the tools' own figures in its log.

.. list-table::
   :header-rows: 1

   * - Job
     - Steps
     - Time
   * - Function checks, tile then top
     - tile: design 10 s, bench 158 s, mutants 918 s; top: design 10 s, bench 110 s, mutants
       2,342 s
     - about 56 min, the whole run
   * - Coverage, then the flow checks
     - coverage 146 s and 177 s; tile synthesis 494 s (ABC 302 s), floorplan stages 250 s,
       global placement 830 s, top synthesis about 55 s, early sign-off 168 s and 33 s, the
       bad cases
     - about 37 min

So the function checks are the critical path, and the top's mutants alone take 39 minutes.
Global placement, the lead of the CI path run above, is off that path, and its routability loop
is a small part of it. We repeated the tile's placement steps on the floorplan of trial 56 (the
RTL and flow of the dry run, since ``3_1_place_gp_skip_io.odb`` and ``3_3_place_gp.odb`` came
out with the dry run's SHA-1 sums) at two threads on the shared machine, with a time stamp on
every log line:

.. list-table::
   :header-rows: 1

   * - Part of ``3_3_place_gp`` (1,234 s)
     - Time
   * - Initial placement, Nesterov to iteration 252, first timing-driven repair
     - about 9 min
   * - Routability loop, four rounds to its limit (weighted congestion 1.1636, 1.3331, 1.2071,
       1.1635) and back to the best
     - 81 s, and 34 s to the next repair
   * - Second timing-driven repair (10,402 buffers removed, 8,722 inserted)
     - 288 s
   * - Final iterations and parasitics
     - 37 s
   * - The flow's metrics report of the stage
     - 250 s

The metrics reports are read by nobody in CI. With ``SKIP_REPORT_METRICS=1``, at two threads,
the floorplan stage ``2_1_floorplan`` of the same netlist took 70 s against 247 s and global
placement 963 s against 1,234 s, and both wrote the same databases as with the reports (SHA-1
31bab8462f4b and 6ecbf0133f08, the dry run's too).

Changes:

- ``.ci/run`` sets ``SKIP_REPORT_METRICS=1``, which the flow's make passes on to every stage
  that CI runs. CI builds from a clean clone, so no later run takes its databases without their
  reports.
- The function checks are two targets, ``signoff-function-tile`` and ``signoff-function-top``,
  and ``ci`` names the top's first, then the flow checks, then the tile's checks and coverage.
  Under ``-j2`` the top's checks then run beside the flow and the tile's checks, and the tile's
  checks follow the flow: about 51 minutes from the dry run's figures, not measured. Under
  ``-j3`` the estimate is the top's function checks alone, about 41 minutes, with three jobs of
  up to 20 threads on the 15 cores, which was not tried.

What stays: no order of the checks reaches 20 minutes while the top's mutants take 39. Their time
follows the bench's (103 s for the ten runs against the sign-off's 40 s, ``runs/bench_runtime.rst``),
since each mutant runs the bench until a run fails and a survivor runs all ten. A bench at 40 s
would bring the top's mutants to about 15 minutes, and the flow checks (about 28 minutes with
the reports skipped, an estimate) would become the critical path, set by synthesis (ABC 302 s) and the two
timing-driven repairs in global placement.

Dry runs of this pass
---------------------

``.ci/run`` on a clean clone with ``env -i`` (empty HOME), beside the top's detailed route at 4
threads:

- commit 98f7d7d: rc 2 after 54 min 35 s. Every check that ended passed, and
  ``clock-skew-bad`` stopped the flow checks: its new expected line (a tile view from before the
  tree) held an apostrophe that broke the shell's quoting of the pattern. Fixed in commit
  01a4bb1, and ``make clock-skew-bad`` then passed in the same clone.
- commit 01a4bb1: rc 0 after 57 min 28 s on a fresh clone, beside the same route.

Parallel schedule
-----------------

We measured every CI target again, on its own with ``/usr/bin/time`` and inside three runs of
``.ci/run`` on clean clones of this branch (runs 1 and 2 and the final run), and read the dry run's log of 78 minutes
(``make -j2``, before the changes below) for the figures before. The shared machine carried a
load of 10 to 48 from other work throughout, with a tile detailed route of up to 40 GB during
the targets timed alone, so the figures are noisy. One step took up to ten times as long from
one run to the next (``3_1_place_gp_skip_io`` 22 s in the dry run, 4 min 6 s in run 1). We give
what we measured.

Where the time goes:

- The top's mutant check first reads the RTL (about 2.5 minutes), then the sign-off builds an
  equivalence model of the whole top in one Yosys process (610 to 816 s of CPU, 10.7 GB peak),
  and no mutant runs before it is done. In the dry run that took 14.5 minutes and the 50 mutants
  another 28.4 at ``-j 6``. The end is set by the seven survivors, each of which runs all ten
  runs one after the other and then the sign-off's own proofs (7 minutes after the last
  survivor's runs in run 1).
- The tile's mutant check waits 5.3 minutes for its model and ran 22 minutes at ``-j 6``. The
  tile's bench is the top's, so its runs cost the same as the top's.
- The flow's longest chain is the tile's synthesis (ABC on 81 modules one after another, 300 to
  400 s), its floorplan, global placement (755 s at four threads) and its early run (302 s at
  ``-j 4``: nine timing sessions and three audits). The top's views, synthesis and early run
  need only the tile's floorplan.
- A failing bench run went on to its 20th error or to its end. Mutant 107, for one, failed at
  cycle 1,323 of ``backpressure`` and ran to cycle 42,382.

Changes:

- The bench stops at its first error (``+max_errors`` default 1). The last run of each of the
  top's mutants took 2.48 million cycles in all against 3.48 million in the dry run, the tile's
  1.73 against 2.83 million. The sign-off orders the runs by their measured times, which follow the
  machine's load, so the cycles of the passing runs before each catch moved between runs, and
  the totals (top 12.67 and 10.97 million, tile 10.79 and 12.59 million) show no gain of their own.
- Each level's function checks, coverage included, run in one sign-off call with its own output
  folder, so that the bench and coverage runs use the cores while the mutant check waits for
  its model. The top's call gets 12 cores and the tile's 10, for its mutants to run while the
  top's wait. In run 1 the tile's synthesis then got 56% of a core (``1_2_yosys`` 16 min 13 s
  for 546 s of CPU) and the top's model took 19.9 minutes, so from run 2 on the tile's call runs
  at ``nice 10``. In run 2 the same two steps took 9 min 4 s and 11.9 minutes under a higher
  load, and the tile's call, left to the cores that the other jobs on the machine did not take,
  48 minutes.
- The flow checks are plain prerequisites of ``ci`` under the same ``make -j6``. The flow's own
  make has run one job at a time since the tile and the top were built side by side, so the
  serial sub-make is gone. The tile's views, the top's synthesis and the top's early run now run
  beside the tile's global placement, and the bad cases beside everything. The early runs get
  six cores each, where they took all 15 before. ``targets-bad`` removes only its own databases,
  since it shares its folder with ``port-stages-bad``.
- Unchanged: global placement stays timing-driven. The flow keeps the resizer's changes of that
  placement (``keep resizer changes at: 1``), so the early run judges the constraints on the
  netlist that the flow places, and a placement without them would judge another.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 10 38

   * - Target
     - Minutes before
     - Minutes after
     - Threads
     - How measured
   * - ``signoff-function-top`` (after with coverage)
     - 45.2
     - 51.1
     - 6, then 12
     - Dry run beside the serial flow checks, and run 1 beside the tile's checks and the flow.
       Load 15 to 35 in run 1. Run 2 lost this call to the machine's out-of-memory killer at
       37 minutes, with 3 GB in the sign-off's own process
   * - its equivalence model
     - 14.5
     - 19.9 (run 1), 11.9 (run 2)
     - 1
     - Yosys's times in ``proofs/proof.log``, 816, 741 and 610 s of CPU
   * - its mutants after the model
     - 28.4
     - 27.6
     - 6, then 12
     - Same runs. Seven survivors, whose runs and proofs end the check
   * - ``signoff-function-tile`` (after with coverage)
     - 30.5, after the top's
     - 18.8 (run 1), 48.4 (run 2)
     - 6, then 10
     - Run 2 at ``nice 10`` under a load of 30 to 48
   * - ``signoff-coverage``
     - 12.0, both levels one after the other
     - in the calls above, 5.7 (tile) and 5.1 (top) side by side
     - 6, then 10 and 12
     - Run 1. Alone at ``-j 4``, the top's bench and coverage took 4.6 minutes
   * - tile synthesis
     - 13.4
     - 19.9 (run 1), 12.4 (run 2), 14.3 alone
     - 1
     - Alone: at the start of the detailed route, load 13 to 23
   * - tile floorplan
     - 4.0
     - 8.6 (run 1), 5.9 (run 2), 3.1 alone
     - 8, 4 alone
     - Alone: beside the detailed route, load 10 to 14
   * - tile global placement (``3_1`` to ``3_3``)
     - 17.2
     - 23.7 (run 1), 26.7 (run 2), 12.6 alone
     - 8, 4 alone
     - Same
   * - tile early run
     - 7.2
     - 4.6 (run 1), 5.0 alone
     - 15, then 6, 4 alone
     - Same
   * - tile views, top synthesis, top early run
     - 9.1, after the tile's placement
     - 14.8 beside it (run 1), 6.7 alone
     - 8 and 4, 4 alone
     - Off the longest path in runs 1 and 2
   * - floorplan checks and bad cases
     - 4.7
     - about 2, beside the flow (run 1), 2.8 alone
     - 1 to 3
     - ``clock-skew-bad`` 62 s, ``check-floorplan`` 43 s and ``check-floorplan-bad`` 41 s
       alone, the others under 15 s
   * - ``model-test``, ``check-cases``, ``formal``
     - 4.0, one after the other
     - 0.3, 4.3 and about 3, side by side (run 1)
     - 1
     - Before: alone on this branch's base, 16, 140 and 84 s, load 14 to 24
   * - ``.ci/run``
     - 77.9, rc 0
     - 34.2, rc 0 (final run), 57.2, rc 0 (run 1)
     - 15 and more
     - Final run on a clean clone of commit 66f9a46, load 6 to 24, most of it CI's own. Run 2
       ended with rc 2 at 48.4 minutes when the top's call was killed

The final run (``env -i HOME=... bash .ci/run`` on a clean clone of commit 66f9a46) passed in
34.2 minutes and used 16,635 s of CPU, 8.1 cores on average. The other jobs on the machine were
lighter than in runs 1 and 2.

.. list-table::
   :header-rows: 1

   * - Path
     - Steps
     - Minutes
   * - Tile flow, the longest
     - synthesis 10.2 (``1_2_yosys`` 450 s), floorplan 3.1, ``3_1`` and ``3_2`` 2.9, global
       placement 12.7, early run 5.1 (306 s at ``-j 6``)
     - 34.1
   * - Top's function checks
     - bench 106 s and coverage 146 s beside the model, which took 10.8 (610 s), then the
       mutants 16.1
     - 29.0
   * - Tile's function checks, at ``nice 10``
     - bench 220 s, coverage 270 s, mutants 705 s
     - 11.8
   * - Top's chain beside the tile's placement
     - tile views 3.6, top synthesis 3.5, top early run 1.3
     - 8.4

So the two longest paths are now the tile's flow chain and the top's function checks, 34 and 29
minutes in the final run and 50 to 57 minutes in runs 1 and 2 under heavier load. On an idle
machine of the same kind we expect each to take 20 to 22 minutes (the model's 610 s of CPU, synthesis at 5 min 43 s and global
placement at 560 s in the first CI path run, the rest at the figures above), which was not
measured.

What stays open:

- The 20-minute aim was not shown here. The top's equivalence model (10 to 14 minutes of one
  process) is the sign-off's and comes before every mutant, and the survivors' runs and proofs
  follow it. The final run used 277 core-minutes, so 15 cores need at least 18.5 minutes even
  with perfect packing.
- The tile's early run ends CI, and the top's call had ended two seconds before it started in
  the final run, so it could take 12 cores there instead of 6. That was not tried.
- The top's mutant check needs about 14 GB (its model 10.7 GB and the sign-off's process 3 GB).
  On this shared machine the out-of-memory killer took the model once and the sign-off's process
  once, and a killed call fails CI, as it must.
- The flow chain keeps two steps that only copy the floorplan's database (``3_1`` and ``3_2``,
  about 40 s idle and up to 7 minutes under load), since they are the flow's own.

Dry run on a new machine
------------------------

``.ci/run`` on a clean clone of commit 0dd47f9 with ``env -i`` (empty HOME), on a newly booted
machine of the same kind, beside the tile's and the top's synthesis of tile run 60 (about 2
cores): rc 0 after 22 min 55 s, 213 min of user CPU (9.3 cores on average). Step times from its
log:

.. list-table::
   :header-rows: 1

   * - Path
     - Steps
     - Minutes
   * - Tile flow
     - ``1_2_yosys`` 4 min 42 s, floorplan stages 1 min 10 s, ``3_1`` and ``3_2`` 25 s, global
       placement 9 min 47 s (267% CPU), views 1 min 46 s, then the early run
     - about 19
   * - Top's function checks (``-j 12``)
     - bench 97 s (13 runs), coverage 113 s, mutants 433 s
     - about 11
   * - Tile's function checks (``-j 10``, ``nice 10``)
     - bench 55 s, coverage 69 s, mutants 1,314 s
     - about 23, the longest

Both bench checks note that their runs take 86 and 88 s against the sign-off's 40 s. The tile's
call at ``nice 10`` now ends CI, since the top's model and mutants took 9 minutes less than in
the final run above. Raising the tile's priority would shorten it at the cost of the flow chain,
which was not tried. The 20-minute aim is missed by about 3 minutes in this run.

A second dry run, on commit 46363a0 (the tile RTL of run 60 with the mbist case's tone section,
the bump-source check and its bad case), beside the top's detailed route at 4 threads and the
tile's finish: rc 0 after 23 min 18 s, 200 min of user CPU. The top's bench took 208 s (its runs
93 s in all), its coverage 210 s and its mutants 836 s; the tile's mutants, at ``nice 10``,
1,266 s. The tile's synthesis took 4 min 34 s and its global placement 9 min 27 s.
- commit 343f987 (the tile's committed port budgets, the shared LEF filter, the top's view
  script, parallel flat-timing and budget sessions): rc 0 after 24 min 27 s, beside the top's
  ECO route at 8 threads and its sign-off.
