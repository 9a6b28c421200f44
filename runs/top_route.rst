Top clock tree and routing
==========================

The top was taken through its clock tree from the placement of run 22 (runs 25 to 28) and from
its own placement (run 29), with the tile's views written from its global-routed database with
its own propagated tree. In runs 25 and 26 the tree was far from balanced between the tiles and the spine's registers, and global routing failed
with 36,727 of overflow on M3. Runs 27 to 29 found and fixed the cause of the overflow (the
global router closed M7 over the tiles) and hung the tiles' clock pins on the register tree. Run
29 is globally routed without overflow, but its detailed route could not finish, since the
machine's memory was held by the tile's own detailed route.

Run 25 is the flow's tree step with the post-tree hook (the SDC sourced again with the port
budgets at the mean clock arrival, 300 iterations of setup repair, full hold repair to 20 ps,
detailed placement), 2 threads. Run 26 is global routing from it, M2 to M7, 3 threads. Unless a
row says otherwise, figures are at the slow corner for setup and at both corners for hold, read
with the sign-off SDC sourced after the tree. They rest on abstract tile views and are estimates.

Clock tree
----------

The tree builder split ``clk`` into a tree for the eight tiles and one for the 3,044 registers::

  [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 2938 sinks.
  [INFO CTS-0102]  Path depth 5 - 5          (tiles)
  [INFO CTS-0102]  Path depth 11 - 12        (registers)
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 0 delay buffers

The tiles' views give an insertion delay of 246 to 279 ps at the slow corner (185 to 211 ps
early). The tree reaches the tiles' clock pins at about 355 ps and the spine's registers at up to
924 ps, so the spine's registers are clocked up to about 300 ps after the tiles' own registers::

  859.0 source latency u_egress_merge/gen_pair[2].u_station/in_ready[1]$_SDFF_PN0_/CLK ^
 -354.8 target latency u_tile5/clk ^
  519.8 setup skew

The register tree is twelve levels of BUFx24 over the 1 mm spine, and the balancing step counts
the tiles' insertion delay but added nothing to their branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells with taps
   * - 25
     - clock tree, after the hook's repair (flow's own figures)
     - -658.7
     - -48,358
     - -76.3 (repair's own figure), 3,390 hold buffers
     - n/a
     - not run
     - 30,882
   * - 25
     - same, read with the sign-off SDC
     - -677.3
     - -65,481
     - -170.2
     - n/a
     - not run
     - 30,882
   * - 26
     - global route, failed (GRT-0116) after 30 extra rounds
     - not read
     - not read
     - not read
     - 36,727, all on M3
     - not run
     - n/a

The worst paths of run 25 are the tiles' scan ports (-677.3 ps at ``scan_out[130]``, whose arc
from the tile's clock carries its whole tree), the reset inputs against their one-period bound
(-487.1 ps at ``u_reset_sync``), and the MBIST start and descriptor ports of the southern pairs
(-175 to -140 ps), which are launched late by the spine's tree. The hold misses are at the scan
inputs of the egress stations and at the tiles' egress data into the stations (-124.3 ps), where
the tiles' outputs are launched about 300 ps before the spine's registers capture.

Global routing over the tiles
-----------------------------

Run 26 ended with every overflow on M3, in gcells with no vertical capacity inside the tiles'
outlines, along the wires from the west pins and a few repair buffers::

  M3             2572136        744153           28.93%             0 /  2 / 36727
  M7             1195755             2            0.00%             0 /  0 /  0
  [ERROR GRT-0116] Global routing finished with congestion.

The gcell grid of the failed database shows M7 full over every tile (9 of 9 tracks used at
(6, 100) um and (185.5, 51) um, 3 of 9 in the channels), though the tile's abstract has no M7
shape. The global router blocks the top routing layer over a macro whose obstructions reach the
layer below it, and puts the obstructions of that layer there. The tile's M6 obstructions span
its whole width every 0.192 um, so with ``MAX_ROUTING_LAYER = M7`` no vertical track was left over
any tile, and a wire across a tile could only overflow. Neither the platform's 25% adjustment,
the macro halo nor the supply grid (M7 straps of 0.544 um every 10.8 um) was the cause.

``flow/scripts/top_route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) now gives the global router M8
as its top layer with an adjustment of 1.0, so that M7 stays open over the tiles and nothing is
routed on M8. ``flow/scripts/top_detail_route_layers.tcl`` (``PRE_DETAIL_ROUTE_TCL``) holds the
detailed router to M2 to M7 again. Run 27 is global routing of run 26's tree database with this
change alone, 4 threads, without the flow's repair after global routing::

  M3             2572136        691551           26.89%             0 /  0 /  0
  M7             4389515         42373            0.97%             0 /  0 /  0
  M8                   0             0            0.00%             0 /  0 /  0

The wire from a buffer at (6.8, 18.5) um to one at (4.2, 275) um that ran over tile 6 on M3 now
has an M7 guide from y 19.4 to 275.3 um.

Tile clock pins on the register tree
------------------------------------

``flow/scripts/top_clock_detach.tcl`` (``PRE_CTS_TCL``) takes the eight tile clock pins off
``clk`` before the tree is built, after the SRAM hook's clock wire setting. The tree builder then
builds one tree for the spine's registers. ``flow/scripts/top_clock_attach.tcl``, called by
``flow/scripts/top_post_cts.tcl`` (``POST_CTS_TCL``) ahead of the shared post-tree hook, takes
the mean late arrival of the rising edge at the spine's registers, subtracts the tile's
insertion delay read from its slow view (``max_clock_tree_path``, 245.7 ps), and hangs each tile
pin on the tree net whose arrival at the pin comes nearest to that target, within 120 um.

Run 28 (placement of run 22) chose the net by its own arrival plus 0.5 ps/um of wire, which put
each pin on a third-level net about 80 um away, and the pins arrived 72 to 83 ps late. The
unbuffered wire to the pin measured 0.58 ps/um, and run 29 predicts the pin's arrival with it::

  Spine registers: 2938, mean arrival 603.4 ps, tile pin target 357.7 ps
  u_tile2/clk arrival 365.9 ps, target 357.7 ps
  u_tile4/clk arrival 358.2 ps, target 357.7 ps
  u_tile0/clk arrival 443.8 ps, target 357.7 ps
  u_tile6/clk arrival 452.3 ps, target 357.7 ps

The four middle tiles are within 8 ps. No net within 120 um of the end tiles' pins arrives early
enough, so tiles 0, 1, 6 and 7 stay 85 to 95 ps late in the hook's estimate (clock wires as M5).

The register tree is still eleven to twelve buffers deep. The tree builder's H-tree spans a sink
region of 27 x 786 wire units (1.35 um each), and its first segments of 196 and 98 units are
buffered about every 60 um, as is the 225 um from the clock pin to the spine. The depth follows
from the 1 mm spine and the clock pin's distance, not from the 3,000 sinks.

Global routing with repair
--------------------------

Run 28's global routing with the flow's repair after it stopped making progress: setup repair
ended at -384.7 ps (the reset synchronizers' input bound), and hold repair held its TNS at
-581.1 ps from its 300th iteration on while it kept inserting two buffers an iteration (860 in
all when it was stopped after 27 minutes). Runs 28 and 29 were routed globally again without that
repair (``SKIP_INCREMENTAL_REPAIR = 1``), and the post-tree hook's repair is the last.

Results
-------

Runs 28 and 29 are the flow's tree step with the hooks above, then global routing, 4 threads. Run
29 starts from its own placement with the west repeaters (see the placement record). The hook's
figures come from the post-tree repair, with placement parasitics and the clock wires as M5. The
global-route figures are read from the global-routed database with its own parasitics and the
sign-off SDC sourced after the tree. Instances count the tiles and the tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
   * - 27
     - global route of run 26's tree, M7 open
     - not read
     - not read
     - not read
     - 0
     - not run
     - 34,171
   * - 28
     - clock tree, tile pins attached, after the hook's repair
     - -663.8
     - -45,973
     - -76.3 (repair's own figure), 3,324 hold buffers
     - n/a
     - not run
     - n/a
   * - 28
     - global route without repair
     - not read
     - not read
     - not read
     - 0
     - not run
     - 34,092
   * - 29
     - clock tree, after the hook's repair
     - -330.4
     - -7,795
     - -74.0 (repair's own figure), 3,502 hold buffers
     - n/a
     - not run
     - n/a
   * - 29
     - global route without repair
     - -430.3
     - -21,222
     - -77.0
     - 0
     - not run
     - 34,687
   * - 29
     - detailed route, stopped six times for memory
     - n/a
     - n/a
     - n/a
     - n/a
     - 54 in the first tenth of the first pass
     - 34,687

Detailed routing of run 29 did not finish. The top's detailed route needs 6 to 8.6 GB (8.6 GB
peak in the flow's step with 4 threads, 6.0 GB after track assignment in a session without the
timing libraries, which ``detailed_route`` does not use), while the tile's own detailed route
held 36.7 to 39.7 GB of the machine's 47 GB. Two runs of the flow's step (6 and 4 threads) and
three of the smaller session (3, 2 and 4 threads) were stopped when only 0.25 to 2 GB was
left, and a fourth of the smaller session was taken by the kernel's out-of-memory killer during
track assignment::

  Out of memory: Killed process 8541 (openroad.bin) total-vm:6249272kB, anon-rss:5875920kB

The furthest got to the first tenth of the first pass, with 54 violations. No detailed route, DRC
count, final report or GDS exists for the top at this record. The globally routed database of run
29 has no overflow.

Settings
--------

The top's flow settings for these steps:

- From the tree on, the views of the routed tile are loaded, since the tree builder takes each
  tile's insertion delay from them (the placed tile has no tree, and its view's clock pin carries
  4.7 pF).
- ``ADDITIONAL_GDS`` takes the routed tile's GDS (``ULSC_TILE_GDS``), and
  ``PRE_FINAL_REPORT_TCL`` gives M8 and M9 the extraction rules' resistance, so that the final
  report's drop analysis runs (PSM-0021).
- The supply grid's connections above M6 already carry a ``-cut_pitch``, and the SRAM clock hooks
  do nothing at the top, which has no SRAM.
- Global routing runs with M8 as an empty top layer, and detailed routing stops at M7
  (``PRE_GLOBAL_ROUTE_TCL``, ``PRE_DETAIL_ROUTE_TCL``).
- The tiles' clock pins are detached before the tree and attached after it
  (``PRE_CTS_TCL``, ``POST_CTS_TCL``).

Open
----

- Tiles 0, 1, 6 and 7 are clocked 85 to 95 ps after the spine's registers in the hook's
  estimate, since no tree net near their pins arrives early enough. A buffer of their own on an
  earlier net, or a register tree with fewer levels, would close it. The estimate decides a lot:
  with the platform's clock wires (51 ohm/um) the same database of run 29 puts the tiles'
  registers 12 to 113 ps before the spine's mean of 812.1 ps. The balance and the hold at the
  tiles' pins must be judged on the routed parasitics.
- The register tree is eleven to twelve buffers deep along the 1 mm spine (a trunk on M7 from
  the middle channel, with longer segments between buffers, was not tried).
- The flow's repair after global routing stalls in hold repair on this design, so runs 28 and 29
  skip it. Setup is left at the post-tree hook's repair.
- The reset inputs' bound of one core period is measured from the mean clock arrival of the
  input delay, which the ``-ignore_clock_latency`` of that bound does not take away (-605.3 ps at
  ``u_reset_sync`` in run 29 after the tree, with placement parasitics). The constraint needs a
  look before sign-off.
- Detailed routing, the final report (extraction, timing, drop) and the GDS of the top, from run
  29's globally routed database. The merged GDS also needs the routed tile's GDS.
