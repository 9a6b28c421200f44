Rebuild from an empty build (runs 50 and 30)
============================================

Every earlier database was lost with the machine, so both levels were built again from the
committed files of commit 9897f12 (the flow is the same at 923f41f), from an empty ``build/``
on a new machine of the same kind (15 cores, 47 GB). Run 50 is the tile with the balanced tree of the post-tree hook
(the change of run 45, now in the flow), and run 30 is the top, started beside it with the
tile's views of each stage as they came out. Threads were 8 for the tile up to global routing
and 12 for its detailed route, and 4 for the top (3 for its detailed route).

Tile, run 50
------------

.. list-table:: Tile stages (flow's own figures, slow corner; hold at both corners)
   :header-rows: 1

   * - Stage
     - Wall time
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells with taps
   * - synthesis
     - 12 min
     - n/a
     - n/a
     - n/a
     - 100,443 (floorplan)
   * - global placement
     - 12 min
     - -190.7
     - -14,336
     - -0.9
     - 110,055
   * - detailed placement
     - 5 min
     - -219.5
     - -17,505
     - -9.8
     - 110,062
   * - post-placement repair
     - 27 min
     - -22.5
     - -212
     - +1.7
     - 110,123
   * - clock tree and the hook's repair
     - 21 min
     - -38.8 (repair's own figure)
     - -4,493
     - -17.5 to the 20 ps margin (repair's figure), 8,355 hold buffers
     - 112,321 before hold repair
   * - global route, no repair after it
     - 29 min
     - -80.0
     - -13,957
     - -19.9
     - 121,121

Placement and the tree repeat run 13 and run 45 within a few picoseconds (-18.5 ps against
-18.5 ps after the post-placement repair in the repair's own report, -38.8 ps against -39.0 ps
after the tree's repair). Utilization after global routing is 51.8% (flow's figure, cells with
taps and the macros over the core), and global routing has no overflow::

  M2             1186474        354411           29.87%             0 /  0 /  0
  M3             1508678        591462           39.20%             0 /  0 /  0
  M6              660201         85099           12.89%             0 /  0 /  0
  Total          5833900       1269768           21.77%             0 /  0 /  0

The flow's repair after global routing was stopped. It started from -80 ps over 619 endpoints
and after 55 minutes and 4,220 moves still read -48.1 ps with all 619 endpoints failing, while
the detailed route behind it is the longest step of the pass. A second global route of the same
tree database without that repair (``SKIP_INCREMENTAL_REPAIR = 1``) was started beside it, and
its database, the first of the two to finish, is the one routed in detail. Its setup is therefore
about 30 ps worse than the repaired route would have been, and its hold misses of up to 19.9 ps
at the global route's parasitics are left for the ECO stage.

Detailed route of the tile
--------------------------

The detailed route of run 50 started at 13:48 from the global route without repair, on 12
threads, with nothing else large on the machine (the top's detailed route had been stopped, see
below). Its rounds, from the router's own lines:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Wall time
     - Peak memory
   * - 0
     - 30,110
     - 30 min
     - 37.2 GB
   * - 1
     - 3,569
     - 34 min
     - 41.2 GB
   * - 2
     - 2,197
     - 23 min
     - 41.2 GB
   * - 3
     - 77
     - 14 min
     - 41.2 GB
   * - 4 to 63
     - 16, then 12 from round 6 on
     - 0.1 to 9 min each
     - 41.2 GB

The route took 2 h 36 min in all. Its first four rounds took 1 h 40 min, against 3 h 11 min in
run 40 on 8 threads, for 1.5 GB more memory at the peak. Round 0
ends within 0.3% of run 40's count (30,110 against 30,020), and the route again settles at 12
violations, which the later rounds do not clear. All twelve are M4 spacing at the same pin of
each of the twelve ``fakeram_256x64`` macros, the first read-data bit, at the macro's lower edge::

  violation type: Metal Spacing
    srcs: net:data_rdata\[448\] inst:u_buffers/u_buf\[0\].u_bank\[3\].u_sram/u_ram
    bbox = (88.9920, 168.0480) - (89.0160, 168.0960) on Layer M4

The antenna check after routing found no violation. Fill, extraction and the final database
(``6_final.odb``, ``.def``, ``.v``, ``.spef``) were written, but the flow's final report stopped
at its drop analysis::

  [ERROR PSM-0069] Check connectivity failed on VDD.

Its report lists 10,000 VDD shapes that no source reaches: the M1 rails from x =
17.82 to 87.91 um in every row and the M3 stripes in that span, which is the logic between the
two macro columns. VSS was not analysed, since the step stops at the first net. The M6 straps,
their cuts onto the M5 straps and the supply pins are drawn by ``tile_m6_straps.tcl`` after the
flow's grid; why the span between the columns is cut off from them was not found before this
record. The GDS (``6_final.gds``) was then merged from the final database on its own
(``do-gds``), since the flow's make had stopped at the report.

Timing of the routed tile
-------------------------

Probe sessions on the final database with the flow's extracted parasitics (``6_final.spef``,
one corner a session, func SDC after the tree) read:

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - slow
     - -65.7 (``u_engine/g_lane[1].u_multiplier/ir_high[23]``)
     - -6,813.5
     - -18.7 (scan input of ``u_sorter/u_store/entry[162]``)
   * - fast
     - +132.9
     - 0
     - -14.5

Setup came out 14 ps better than at global route (-80.0 ps), and the worst paths are again the
multipliers' result registers and the butterfly outputs. The hold misses are scan inputs within
the sorter's store, where the flow's 20 ps margin at the tree did not hold after routing. These
are the flow's own extraction, not sign-off's.

Top, run 30
-----------

The top was synthesized with the tile's floorplan views, placed with the views of the placed
tile, and given its tree and global route with the views of the tile after its tree (slow
insertion delay 313.7 ps, against 245.7 ps for run 15's tree). Run 29's settings were kept.

.. list-table:: Top stages (flow's own figures; tile views as stated above, so estimates)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - detailed placement
     - -64.1
     - -609
     - +15.1
     - n/a
   * - clock tree, after the hook's repair
     - -332.8 (repair's own figure, at ``u_reset_sync``)
     - -4,053
     - -58.4 to the 20 ps margin, 3,367 hold buffers
     - n/a
   * - global route, no repair after it
     - -367.3
     - -20,333
     - -54.5
     - 0

The tile pins came out as in run 29. The four middle tiles join the tree within 10 ps of their
target, and the end tiles 150 to 160 ps late, since the deeper tile tree moved the target 64 ps
earlier::

  Spine registers: 2938, mean arrival 607.2 ps, tile pin target 293.5 ps
  u_tile0/clk arrival 443.5 ps, target 293.5 ps
  u_tile4/clk arrival 296.7 ps, target 293.5 ps

The top's detailed route was started beside the tile's global route and stopped after 26
minutes, 30% into its first round with 1,008 violations, because it already held 18.8 GB at
3 threads (run 29 had needed 6 to 8.6 GB) and the tile's detailed route needs most of the
machine. The jump from 22 violations at 10% to 973 at 20% was not looked into.

Reset inputs at the top
-----------------------

A probe session on run 30's global-routed database (func SDC after the tree, global-route
parasitics, tile views after the tile's tree) reads the two reset bounds as follows::

  rst_n       clk mean arrival 619.3 ps, budget 400 ps, pin to u_reset_sync 182.2 ps   -405.9 ps
  ring_rst_n  ring_clk mean arrival 168.8 ps, budget 400 ps, pin to u_reset_sync 200.8 ps   +83.4 ps

Both resets are asynchronous, so each carries the port budget of 400 ps counted from its clock's
mean arrival at the registers, and a bound of one core period without clock latency. The bound
counts from the input delay, and the input delay counts from the mean arrival, so the path can
only meet it while the mean arrival plus the wire to the synchronizer stays under 488.9 ps. The
ring clock's small tree leaves room for that. The core clock's cannot, since the tiles' own
insertion delay (313.7 ps) and the 1 mm spine hold the spine registers' mean near 600 ps. The
repeaters on the reset wire (three along the west opening) are not the cause.

Top paths after global route
----------------------------

The same probe session reads the func SDC's worst paths. Apart from the resets, the 40 worst
setup endpoints of ``clk`` are all scan paths into the tiles and one scan output, -104.3 to
-183.9 ps (``u_tile3/scan_in[10]``), so the spine's functional paths are above -104 ps. The
tile's views are written with ``scan_en`` free, so their scan inputs keep a setup check at the
core period in every mode, although the sign-off's func and mbist modes hold ``scan_en`` low.
Hold misses of up to -26.3 ps remain at the scan inputs of the egress and control stations.
Views written with ``scan_en`` held low for the func and mbist modes, or a pipeline flop on each
chain in each channel, were not tried.
