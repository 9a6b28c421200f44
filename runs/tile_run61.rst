Tile run 61 and top run 36: the mended RTL from an empty build
==============================================================

Commit 7258ddf mends five functional faults of the tile and the ring bridge (the section header
taken at the packer's handshake, the stale rule across the AxC of a tile, swaps retired at any
FFT end, the bridge's response fields kept through a core reset, and ``mbist_active`` loaded in
reset). The tile's netlist changes, and so does the top's, so both levels were laid out again.
The machine had been replaced and the build folder was empty, so both start from synthesis, on
a clean worktree of that commit, with the flow and constraints unchanged from runs 60 and 35::

  make -j2 tile-grt top-grt BUILD=... THREADS=8 TOP_THREADS=4 SKIP_REPORT_METRICS=1
  make -o top-grt top-route BUILD=... TOP_THREADS=6 SKIP_REPORT_METRICS=1
  make -o tile-cts tile-grt BUILD=... THREADS=8 SKIP_REPORT_METRICS=1 SKIP_INCREMENTAL_REPAIR=1
  make -o tile-grt tile-final BUILD=... THREADS=10 SKIP_REPORT_METRICS=1

The tile's synthesis, floorplan and placement ran beside the CI check of the same commit, which
slowed them but does not change their results at a fixed thread count.

Tile to the tree
----------------

.. list-table:: Tile at SS, the flow's figures
   :header-rows: 1

   * - Stage
     - Run 60
     - Run 61
   * - placement repair
     - 0.0 ps
     - -17.2 ps (from -171.2 ps, 468 endpoints; 1 endpoint left, a butterfly product register)
   * - tree and its repair
     - +0.6 ps, hold -29.1 ps, 1,696 hold buffers
     - -24.5 ps (10 endpoints, the butterfly's ``term_real``), hold -41.1 ps, 2,187 hold buffers

Placement took 25 minutes of repair, the tree 8.4 minutes with its repair.

Global route of the tile
------------------------

The stock thirty rounds of congestion repair ended with 16 gcells over by one track, M5 13, M6 2
and M4 1, all in the gcell column at x = 111.7 to 113.4 um beside the pins of the middle macro
column (GRT-0116)::

  M4             1170589        194888           16.65%             1 /  0 /  1
  M5             1222860        195240           15.97%             0 /  2 / 13
  M6              536214         82792           15.44%             1 /  0 /  2
  Total          4884640       1301877           26.65%             2 /  2 / 16

Run 60 had needed 29 and 23 extra rounds and ended clean. Three attempts followed:

.. list-table:: Tile global route
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 61a
     - M4 to M6 hold back 5% of their tracks in place of 10% (more capacity where the overflow
       sat)
     - 429 gcells over (M6 289, M4 125, M5 15), spread over x = 90 to 120 um, y = 90 to 180 um;
       stopped
   * - 61b
     - 10% again, sixty rounds a phase in place of thirty (the overflow report had halved every
       five rounds of the second phase)
     - the third phase of sixty rounds swung between 5 and 10 gcells over the same column
       (reports of 1.3 to 10.7 kB); stopped after 1 h 40 min
   * - 61c
     - thirty rounds, and every global route of the stage accepts congestion, so the detailed
       router takes the single-track overflows (commit db94ada); no repair at global route
       (``SKIP_INCREMENTAL_REPAIR=1`` on the command line), since the ECO stage repairs on the
       routed tile
     - the same 16 gcells over as the first route (GRT-0115, a warning now), but the antenna
       repair at the end of the stage dropped the route and the parasitics estimate after it
       stopped (EST-0005, after 27 minutes). Again with that repair skipped (commit 08c4be4):
       written in 28.5 minutes, and taken on to detailed route at 10 threads

Top to detailed route
---------------------

The top took the tile's floorplan views for placement and its tree views for the tree and the
route, as in run 35.

.. list-table:: Top at SS, the flow's figures
   :header-rows: 1

   * - Stage
     - Run 35
     - Run 36
   * - tree and its repair
     - -4.9 ps
     - -13.7 ps (``u_reset_sync/u_core/first_stage``, the core reset pin's bound), hold -36.1 ps
       to its margin, 2,727 hold buffers
   * - global route and its repair
     - -2.3 ps
     - -53.5 ps at the same first stage (3 endpoints), hold +19.2 ps, 38 more hold buffers; no
       overflow, 7.6% of the tracks used
   * - detailed route
     - 51 min at 4 threads
     - 52 min 42 s at 6 threads, 25.7 GB, 0 violations

The reset pin's path is bounded at one core period from the input delay's reference register
(``ulsc_top.sdc``, asynchronous resets). On the routed top's global route, at SS, the reference
register (pair 3's ingress station) is clocked at 729 ps, the pin's buffers carry the edge 194 ps
further to the synchronizer at (206.6, 540.5) um, and the setup time is 18.5 ps::

  730.1 v input external delay
  773.1 v rst_n (in)
  905.2 v west_rst_n_2/Y (BUFx6f_ASAP7_75t_SL)
  923.9 v u_reset_sync/u_core/first_stage$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
  870.4   data required time
  -53.5   slack (VIOLATED)

It is left to the top's ECO stage, which has not run.

.. image:: ../doc/images/ulsc_top_run36.png
   :width: 45%

The routed top of run 36 (``make layout-map-top LAYOUT_TOP_RUN=36`` on its ``5_route.odb``): the
eight tile outlines, the spine's stations and ports boxed, and the placement density.

Detailed route of the tile
--------------------------

The tile's detailed route started from attempt 61c's global route at 10 threads, with 16
gcells of single-track overflow, and ended clean: 1 h 22 min 54 s, 40.2 GB peak, 0 violations
after seven passes (26,649, 3,093, 2,126, 54, 5, 5, 0). The router cleared the overflow. The
flow's finish stage (report and GDS) was running when the work was committed.

Not done
--------

Neither level has been through its ECO stage, views of the routed tile or sign-off in this run.
The figures of runs 60e1 and 35e in the run table are of the RTL before commit 7258ddf.
