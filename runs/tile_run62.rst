Tile run 62 and top run 37: the mended RTL rebuilt on a replaced machine
==========================================================================

The machine had been replaced again, and the build folder with the routed tile of run 61 and the
routed top of run 36 was gone. Both levels were built again from synthesis on the same RTL
(commit 7258ddf) and flow. The only flow change is commit e800ab6: the tile's configuration now
skips the repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``), which run 61 had been given
on the command line, so that ``make`` rebuilds that run. The runs used a clean worktree::

  make -j2 tile-grt top-grt BUILD=... THREADS=8 TOP_THREADS=4 SKIP_REPORT_METRICS=1
  make -o tile-grt tile-final BUILD=... THREADS=10 SKIP_REPORT_METRICS=1
  make -o tile-grt -o tile-final top-route BUILD=... TOP_THREADS=6 SKIP_REPORT_METRICS=1

A first try started ``tile-grt`` and ``top-synth`` as two make commands in one build folder.
Both ran the tile's synthesis, since the top's synthesis needs the tile's floorplan views, and
one of them stopped in the flow's memory report while the other was writing ``mem.json``. The
other ran on to the floorplan, and the tile's netlist of that run was kept (100,766 cells). The
levels share the tile's stages, so they are built by one make command.

Same figures as runs 61 and 36
------------------------------

At a fixed thread count the flow repeats itself: every stage so far gave the figures of runs 61
and 36.

.. list-table:: Flow figures at SS
   :header-rows: 1

   * - Stage
     - Tile run 62
     - Top run 37
   * - placement repair
     - -171.2 ps before, -17.2 ps after (18 min 3 s)
     - n/a
   * - tree and its repair
     - -90.3 ps before, -24.5 ps after (10 endpoints), hold -41.1 ps to its margin, 2,187 hold
       buffers (7 min 39 s)
     - -135.1 ps before (571 endpoints), -13.7 ps after, hold -36.1 ps to its margin, 2,727 hold
       buffers
   * - global route
     - 16 gcells over by one track after thirty rounds, accepted (M5 13, M6 2, M4 1), no repair
       (24 min 20 s)
     - no overflow (7.6% of the tracks), repair to -53.5 ps at ``u_reset_sync/u_core/first_stage``
       (3 endpoints), hold +19.2 ps, 38 hold buffers (5 min)

The top's global route was written twice from the same tree: a probe command meant for the
placed top named the ``grt`` target by mistake and ran the stage beside the make command. Both
logs read the same repair (-53.457 ps, 38 hold buffers), and the second wrote the database last.

Why the core reset pin misses its bound
---------------------------------------

The bound of ``rst_n`` (``ulsc_top.sdc``, asynchronous resets) is one core period from the input
delay, and the input delay counts from a reference register at the spine registers' mean clock
arrival. The clock trim puts that mean at the end tiles' clock pins plus the tile's mean register
latency, which the tile's tree view states (``ulsc_tile_slow.clock``)::

  mean_register_latency_ps 361.20                          (tile run 62, tree view)
  Spine registers: 3214, mean arrival 720.7 ps, tile pin target 359.5 ps   (top run 37, tree)

Runs 30 to 35 had the spine's mean at 603 to 659 ps, with the tile pin targets of their records
252 to 314 ps earlier; the tile of runs 61 and 62 adds 361.2 ps (its tree balances every
register group to a late arrival of 402.9 ps at SS). With the synchronizer in the spine at
(206.6, 540.5) um, 207 um from the west pin, 888.9 ps less 729 ps, the pin's input transition
and the setup time leave about 100 ps for the wire, and the three BUFx6f repeaters on it took
132 ps at global route.

On run 37's placement, with placement parasitics, SLVT BUFx12f repeaters in place of the BUFx6f
gained 13 ps and BUFx16f 2 ps: the wire's resistance sets its delay, not the repeaters' drive.

Two attempts then moved the synchronizers to the pin (commits 54da9aa and 8bc455b, both taken
back in commit a3c4e13):

.. list-table:: Reset synchronizers beside the pin
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 37a
     - every cell of ``u_reset_sync`` held at the west end of the middle opening, one
       synchronizer a row, and the reset pins without repeaters; placement from global
       placement on
     - the synchronizers stayed at x = 0.7 to 3.7 um, and their outputs were buffered across the
       opening. The tree's repair started at -344.7 ps at 1,937 endpoints (run 37: -135.1 ps at
       571) and ended at -87.0 ps at 504 endpoints, the worst a hop from tile 7's
       ``dsc_ready`` into pair 3's control station. The tree hung the synchronizers' four ``clk``
       registers on a tap in the spine, 200 um away.
   * - 37b
     - as 37a, and the four registers on a clock branch of their own from the trunk's entry
       buffer beside the clock pin, delayed by the trim to the spine's mean (607 ps added)
     - the same placement and the same -344.7 ps before the tree's repair and -87.0 ps after it:
       the placement, not the synchronizers' clock, had cost the other paths. Stopped at global
       route.

With the synchronizers held at the pin the whole placement changed and every other path lost
more than the reset path could gain, so run 37 goes on with the synchronizer in the spine, and
the reset bound is left to the top's ECO stage. What would move the bound is a smaller tile
register latency, or a synchronizer at the pin whose placement leaves the rest as it was;
neither was tried.

Detailed route of the tile
--------------------------

From the global route with its 16 gcells of single-track overflow, at 10 threads, alone on the
machine: 1 h 11 min 56 s, 41.4 GB peak, 0 violations after seven passes (26,649, 3,093, 2,126,
54, 5, 5, 0), the passes of run 61. The finish stage (fill, reports, GDS) took another 9
minutes.

Detailed route of the top
-------------------------

From the global route of run 37 (the synchronizer in the spine) at 6 threads, beside the tile's
finish stage: 42 min 2 s, 26.2 GB peak, 0 violations after seven passes (6,861, 812, 502, 12, 3,
3, 0).

ECO stage of the tile (62e)
---------------------------

``make -o tile-final tile-eco`` at 8 threads on the routed tile, with the flow's own extraction
(no sign-off parasitics exist for this database), the func SDC and the committed budgets. Its
figures, slow corner setup and fast corner hold (``ECO ...`` lines of its log)::

  ECO before       slow  WNS   -139.36  TNS   -3263.49
  ECO before       fast                                  worst hold    -46.91
  ECO designed     slow  WNS    -92.24  TNS   -3166.21    (12 slew repairs, 11 buffers)
  ECO repaired     slow  WNS     -3.25  TNS      -3.25  worst hold      3.47
  ECO repaired     fast                                  worst hold    -10.25  hold TNS  -94.80
  ECO routed       slow  WNS   -147.57  TNS  -11910.47  worst hold      3.32
  ECO routed       fast                                  worst hold    -10.08  hold TNS  -93.36
  ECO router violations: 3888, antenna nets: 0

Before the ECO the routed tile misses setup on long wires that no repair had seen, since the
global route skipped its repair: the worst, -139.4 ps into ``u_engine/word_3[7]``, crosses the
tile from the job controller through three BUFx2 of fanout 17 to 23 and an AO21x1 driving
31.8 fF at 514.7 ps of slew. The slew repair and the sizing brought the estimate to -3.3 ps.

The hold repair left the head of scan chain 0 (``u_engine/g_twiddle[0].u_twiddle/imag_high_3[8]``,
driven straight by ``scan_in[0]``) at -44.1 ps at FF in a trial of the repairs alone, and scan
inputs in the twiddle generators at up to -26.3 ps, where the driving flop's own functional
paths are within the setup margin. Trials with a buffer at the port (-35.7 ps) and then with
each such scan input padded on its own (commit d7db263) showed the padding at work: 37 BUFx2 on
22 scan inputs, each at +5.5 to +14.3 ps at FF, the scan paths keeping 327 ps or more of setup
at SS. What the repair still left, -10.3 ps at FF over 94.8 ps, is on functional inputs.

The stage's route then failed. The router stopped once on a pin without an access point
(DRT-1231, a scan-enable pin in the twiddle generator), and the stage destroyed that net's wires
and routed again in the same session. The second route began at the 3,888 violations that the
stopped route had reached (its first pass read "10% with 3888 violations"), fell from 10,481 to
3,888 in its third pass and stayed at exactly 3,888 for the remaining passes: 1,760 shorts,
1,329 end-of-line keep-outs, 501 spacing, spread over the whole tile, many against VSS. These
are the stopped route's state, not the layout's. The stage failed on them after 1 h 8 min 30 s
(43.5 GB), and its extraction of that route reads -147.6 ps.

ECO stages 62e1 and 62e2
------------------------

The stage now writes its database before the detailed route and, on DRT-1231, starts the route
again in a new session from that database with the named nets' wires destroyed (commit b2c4600,
``runs/eco_stage.rst``). Both passes below met DRT-1231 on the same scan-enable pin in the
first session, about 12 minutes into the route, and routed clean in the second. Both read run
62's routed tile with the flow's extraction, at 8 threads.

.. list-table:: Tile ECO stages on run 62 (the flow's extraction, setup at SS, hold at FF)
   :header-rows: 1

   * - Pass
     - Wires destroyed
     - Setup repaired (estimate)
     - Hold repaired
     - Routed setup
     - Routed hold
     - Router
   * - 62e1, commit 73d88ac
     - 3,478
     - -3.3 ps
     - -10.3 ps, TNS -94.6 ps (39 pads on 62 inputs)
     - -139.4 ps, TNS -11,477 ps
     - -10.0 ps
     - 0 violations after 7 passes; 21 min + 55 min 43 s, 42.5 GB
   * - 62e2, commit 9769c2c
     - 1,398
     - -3.3 ps
     - -3.9 ps, TNS -21.5 ps (66 pads)
     - -113.9 ps, TNS -8,142 ps
     - -5.1 ps
     - 0 violations after 7 passes; 25 min + 1 h 3 min 45 s, 42.0 GB

In 62e1 the worst endpoint, ``u_engine/g_lane[0].u_multiplier/ir_high[23]``, had read -2.8 ps
before the stage. The sizing had taken ``u_engine/_07828_`` from INVx3 to INVx4, so its net
lost its wires, and the new route laid 215 um where the old one had 80 um: 41.5 fF, 409 ps of
slew at the far AND2 and 136 ps of wire delay. The stage had destroyed every net of a resized
cell, and 1,070 of its 1,358 resizes were threshold-voltage swaps, whose cells keep their
outline and pins. From 62e2 on such nets keep their wires (commits 52f4573 and 9769c2c), which took the
destroyed nets from 3,478 to 1,398.

The threshold swaps also made the ingress data inputs' hold worse: ``din_data[8]`` into
``u_ingress/beat_data[8]`` went from -2.0 ps before the stage to -10.0 ps, since its AND3 and
AO21 became SLVT for setup. These registers are clocked 42 ps after the tile's mean at FF and
36 ps before it at SS (their branch has more wire than the mean), so the budget's window is
narrow at both ends: 31 to 47 ps of setup at SS against -10 ps of hold at FF. Hold pads may now
leave such an input 10 ps of setup (``ULSC_ECO_PAD_SETUP_MARGIN``), which took the worst hold to
-3.9 ps before the route and -5.1 ps after it.

62e2 still routes at -113.9 ps. Its worst path, into ``u_sorter/u_drain/pair_data[19]``, runs
through ``u_sorter/u_drain/place17721`` (BUFx3) driving one OR3 117 um away in the same row over
249 um of wire, 37.9 fF and 465 ps of slew at the load. That net was the same in run 62 before
the stage (one of 37 pins over the 320 ps limit there, worst 566 ps), and the stage's slew repair
found only 12 violations, so it does not see these detours, and its setup repair cannot buffer
on a routed tile. The global route sees them, and runs 61 and 62 skipped the repair there. The
tile therefore repairs at global route again (run 63, commit 913bce0).

Sign-off of 62e2
----------------

``signoff run signoff/ulsc_tile.toml -D build=... -j 4`` on 62e2, beside the global route of run
63. Every check passes but these:

- slack (open): setup -113.9 ps at SS in func (187 of 23,705 endpoints, TNS -4,892 ps) and mbist
  (245, TNS -8,387 ps), the sorter's drain path above; hold -4.8 ps at FF from ``din_data[15]``
  into ``u_ingress/beat_data[15]`` (10 endpoints in func and shift, 8 in mbist, TNS -21.5 ps),
  the flow's -5.1 ps within a fraction of a picosecond.
- electrical (fail): two pins over the 320 ps slew limit, ``u_sorter/u_drain/_1688_/A`` at
  485.5 ps (SS) on the 249 um net above and ``place23049/A`` at 357.2 ps, both in run 62's list
  before the ECO.

DRC (110 of 546 windows, 62,753 markers in 14 rules that stock blocks break too), LVS, routing,
rtl (73 of 36,470 compare points on 20,000 random cycles, the rest proved), gatesim, equiv,
crossings, clocks, coverage, macros, ir, power and the rest pass.
The mutant check passes with the survivors 17 and 92 of the RTL's record. The record check
fails, since setup is 84 ps below the recorded -29.6 ps of run 60e1; the figures were not
recorded. The call took 1 h 29 min::

  SIGNOFF FAIL ulsc_tile (not signed off): 26 passed; failed: electrical, record; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults

Pictures
--------

.. image:: ../doc/images/ulsc_tile_run62.png
   :width: 45%

.. image:: ../doc/images/ulsc_top_run37.png
   :width: 30%

The routed tile of run 62 before its ECO stage (``make layout-map-tile LAYOUT_TILE_RUN=62`` on
the flow's ``6_final.odb``) and the routed top of run 37 (``make layout-map-top
LAYOUT_TOP_RUN=37`` on its ``5_route.odb``; it has no finish stage), with the macros, the
placement density and, at the top, the tile outlines and the spine's stations. Generated by
``scripts/layout_map.py``.
