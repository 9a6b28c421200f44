Tile run 63: repair at global route again
=========================================

Run 62's routed tile kept nets that run around the macros, such as a 117 um span in one row
routed over 249 um (37.9 fF, 485 ps of slew at its load). The estimates after the tree take the
straight span, so the tree's repair passed them, and run 62 skipped the repair at global route
(``SKIP_INCREMENTAL_REPAIR = 1``, runs 61 and 62). The ECO stage cannot buffer a routed net, and
its two clean passes read -139.4 ps and -113.9 ps (``runs/tile_run62.rst``). Commit 913bce0 turns
the repair at global route on again, with the overflow that the global route accepts
(``tile_route_layers.tcl``) left to the detailed router as before.

Run 63 started from run 62's database after the tree, whose inputs are unchanged (the setting
is read only at global route), in a build folder of its own::

  make -o tile-cts tile-final BUILD=... THREADS=10 SKIP_REPORT_METRICS=1

Global route
------------

The first global route repeated run 62's: 16 gcells over by one or two tracks after thirty
rounds, accepted, 943,285 um of wire, 23 min. The repair then ran on the global route's
parasitics:

.. list-table:: Tile run 63 at global route (the flow's figures, setup at SS)
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - before the repair
     - -102.9 ps, 762 endpoints
     - 
   * - slew and capacitance repair
     - 10 slew and 1 capacitance violations, 21 buffers in 10 nets
     - 
   * - setup repair
     - -37.6 ps, 308 endpoints, TNS -2,786.7 ps (256 buffers, 1,661 resized, 1,388 of them
       threshold swaps, 12 clones, 202 pin swaps)
     - -67.6 ps, 1,112 endpoints, before the hold repair
   * - hold repair (12 ps margin)
     - -39.2 ps at the end of the stage
     - +0.2 ps, the margin not reached at a scan input of the twiddle generator
       (``coefficient_imag[13]``); TNS 0

The repair took 1 h 35 min of the stage's 2 h 2 min (3.7 GB), most of it in the hold repair,
which spent several hundred rounds on that scan input with no gain. Detailed placement after it
moved cells by 15.8 um at most, and the incremental routes after each repair accepted their
overflow as designed.

Open
----

- The detailed route started at 14:08 at 10 threads. The machine was replaced before its result
  was read, and the build folder went with it. Run 64 repeats the run from an empty build
  (``runs/tile_run64.rst``).
- Setup at global route is -39.2 ps against run 62's -24.5 ps after the tree; the setup repair
  stopped at 308 endpoints, mostly in the lane multipliers and the butterfly.

