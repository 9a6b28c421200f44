Runs
====

Every flow run that decided something, in order. Setup timing is at the slow corner with ideal
clocks (no tree yet), 5% derates, 10% on the SRAMs and 27 ps of setup uncertainty. Hold is the
worst of both corners. Area is standard cells without taps, fill or macros. Utilization counts
cells with taps and the macros over the core. Figures that rest on the SRAMs' typical-only views
are estimates. Up to run 14 the overflow column gives global placement's own estimate; from run
15 on it is the global router's, and the DRC column gives the detailed router's violations. From
the clock tree on, timing uses the propagated tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Utilization
     - SLVT
     - Record
   * - 1
     - tile bring-up netlist (uncommitted)
     - detailed placement
     - n/a
     - n/a
     - n/a
     - 22 routability iterations
     - not run
     - 1,222 with taps
     - 9,420 with taps
     - 41.0%
     - n/a
     - Tile floorplan bring-up
   * - 2
     - tile RTL, first synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 12,533
     - 108,344
     - n/a
     - 30.9%
     - First synthesis of the tile and the spine
   * - 3
     - tile RTL, ``ABC_AREA = 1``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 13,053
     - 113,039
     - n/a
     - 29.7%
     - First synthesis of the tile and the spine
   * - 4
     - spine RTL, tile from the bring-up view
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - about 1,880
     - 15,519
     - n/a
     - 38.9%
     - First synthesis of the tile and the spine
   * - 5
     - tile RTL (113,482 cells after synthesis)
     - global placement
     - -199.8
     - -33,804
     - not timed
     - 2.15% of tiles, target missed
     - not run
     - n/a
     - n/a
     - 51.7%
     - n/a
     - Tile placement and its long paths
   * - 6
     - same
     - detailed placement
     - -191.9
     - -23,881
     - +1.5
     - n/a
     - not run
     - 14,660
     - 115,816
     - 52%
     - 22.8%
     - Tile placement and its long paths
   * - 7
     - same
     - post-placement repair
     - -38.2
     - -301
     - +2.2
     - n/a
     - not run
     - 14,678
     - 115,879
     - 51.7%
     - 23.4%
     - Tile placement and its long paths
   * - 8
     - same, without the post-placement repair
     - clock tree, repair stopped
     - -160.4
     - -70,562
     - not judged
     - n/a
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - Tile placement and its long paths
   * - 9
     - spine RTL, tile views from the placed tile before its repair
     - detailed placement
     - -4,010.8
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - Top bring-up
   * - 10
     - same, tile views without port drivers
     - detailed placement
     - -407.8
     - -174,253
     - +17.0
     - 40.3% of tiles, target missed
     - not run
     - 2,389 (spine)
     - 16,602 (spine)
     - n/a
     - 24.0%
     - Top bring-up
   * - 11
     - tile RTL, later version (104,602 cells after synthesis)
     - global placement, from a clean build
     - -286.1
     - -29,496
     - not timed
     - 1.21% of tiles, target missed
     - not run
     - n/a
     - n/a
     - 50.5%
     - 30.6% after synthesis
     - Continuous-integration path
   * - 12
     - tile RTL, later version (104,623 cells after synthesis)
     - post-placement repair, ``make tile-place`` from a clean build
     - -16.9
     - -173
     - +4.4
     - 1.11% of tiles, target missed
     - not run
     - 14,074
     - 108,627
     - 50.6%
     - 24.5%
     - Tile placement and its long paths
   * - 13
     - tile RTL of commit 034c312 (100,418 cells after synthesis, clock gates in the store, packer
       and weight assembly)
     - post-placement repair, ``make top-place``
     - -20.2
     - -225
     - +0.7
     - n/a
     - not run
     - 13,862
     - 110,133
     - 49.8%
     - n/a
     - :doc:`top_registered_egress`
   * - 14
     - spine RTL of commit 034c312 (registered egress offers), tile views from run 13
     - detailed placement, legalization window widened
     - -2,316.3
     - -325,718
     - +15.8
     - n/a
     - not run
     - 2,692 (spine)
     - 27,807 (spine)
     - n/a
     - n/a
     - :doc:`top_registered_egress`
   * - 15
     - tile RTL of commit 034c312, scan chains stitched (commit 2873a09 flow)
     - global route with its repair; detailed route not finished in this record
     - -44.5 after the tree's repair (the tree step's report, before the hook, -89.5); -51.4
       after the global-route repair
     - -1,316 after the tree's repair; -4,512 after the global-route repair
     - -26.7 after the tree's repair, 7,908 hold buffers in the database (the repair's line:
       8,818); the tree step's report lists 3,892 hold misses, worst -339.4 ps at ``scan_in[12]``
     - 0 (51 with the stock layer adjustment)
     - not run
     - 25,787 with macros, after the tree
     - n/a
     - 50% (flow's figure, after the tree)
     - n/a
     - :doc:`tile_first_route`
   * - 16
     - spine RTL of commit 034c312, tile floorplan views
     - detailed placement
     - -1,862.3
     - -266,213
     - +16.1
     - n/a
     - not run
     - 2,366.6 (spine)
     - 15,840 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 17
     - egress port fenced at the south end
     - detailed placement
     - -364.5
     - -50,830
     - +15.8
     - n/a
     - not run
     - 2,376.3 (spine)
     - 16,224 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 18
     - credit hop with landing registers, port fenced
     - detailed placement
     - -424.5
     - -29,179
     - +16.6
     - n/a
     - not run
     - 2,681.9 (spine)
     - 18,229 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 19
     - spine RTL of commit 034c312, placed tile views
     - detailed placement
     - -2,476.8
     - -387,330
     - +16.2
     - n/a
     - not run
     - 2,410.6 (spine)
     - 16,196 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 20
     - credit hop, port and station fences, placed tile views
     - detailed placement
     - -372.4
     - -32,128
     - +15.3
     - n/a
     - not run
     - 2,579.5 (spine)
     - 17,978 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 21
     - run 20 with the flow's post-placement repair
     - post-placement repair
     - -338.5
     - -1,844
     - +15.3
     - n/a
     - not run
     - 2,574.0 (spine)
     - 17,928 (spine)
     - n/a
     - n/a
     - :doc:`top_egress_fence`
   * - 22
     - spine with a reset register for the spine and each pair; scan pins over five west-edge
       openings, chains matched to them by height
     - detailed placement
     - -459.3 (a tile's scan input)
     - -12,065
     - not measured
     - n/a
     - not run
     - 3,143.5 with taps (spine)
     - 30,569 with taps (spine)
     - n/a
     - n/a
     - :doc:`top_place_timing`
   * - 25
     - run 22's placement, tile views from the tile's global-routed database
     - clock tree with the post-tree hook
     - -677.3 with the sign-off SDC (flow's figure -658.7)
     - -65,481
     - -170.2; 3,390 hold buffers
     - n/a
     - not run
     - n/a
     - 30,882 with taps (spine)
     - n/a
     - n/a
     - :doc:`top_route`
   * - 26
     - run 25
     - global route, failed
     - not read
     - not read
     - not read
     - 36,727 on M3 after 30 rounds
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_route`
   * - 41
     - tile of run 15, its tree rebuilt as the flow builds it (probe session)
     - clock tree, before repair
     - -89.5
     - n/a
     - -65.1
     - n/a
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_clock_gates`
   * - 45
     - tile of run 15, tree balanced by the post-tree hook (``tile_clock_balance.tcl``)
     - clock tree with the tree's repair
     - -39.0
     - -1,850
     - -17.3; 7,688 hold buffers; spread at the flops 38.1 ps (run 15: 109.8)
     - n/a
     - not run
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_clock_gates`
   * - 27
     - run 26's tree database
     - global route, M8 given to the global router as an empty top layer so that M7 stays open
       over the tiles
     - not read
     - not read
     - not read
     - 0 (run 26: 36,727)
     - not run
     - n/a
     - 34,171 instances with tiles and taps
     - n/a
     - n/a
     - :doc:`top_route`
   * - 28
     - run 22's placement, tile clock pins detached before the tree and attached after it
     - global route without the flow's repair
     - -663.8 after the tree's repair (flow's figure)
     - -45,973
     - -76.3 (repair's figure); 3,324 hold buffers
     - 0
     - not run
     - n/a
     - 34,092 instances
     - n/a
     - n/a
     - :doc:`top_route`
   * - 29
     - three held repeaters on every west port wire along its opening, tile clock pins attached
       by arrival
     - global route without the flow's repair; detailed route on 8 threads (64 min, peak
       25.8 GB); fill and final database; the ECO stage with its grid and name repairs; GDS
     - -430.3 (sign-off SDC, global-route parasitics)
     - -21,222
     - -77.0
     - 0
     - not run
     - n/a
     - 34,687 instances
     - n/a
     - n/a
     - :doc:`top_route`, :doc:`top_place_timing`
   * - 40
     - run 15's database
     - detailed route, still in its later rounds at this record
     - not read
     - not read
     - not read
     - n/a
     - 30,020 after round 0, 3,698 after round 1, 12 after round 9
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_detailed_route`
   * - 50
     - frozen RTL (commit 5b45f75), flow of commit 9897f12, rebuilt from an empty build, tree
       balanced by the post-tree hook
     - detailed route, fill and final database; global route without the flow's repair after
       it; then the ECO stage with only its grid repair (the timing ECO was stopped in its
       route), GDS and the whole sign-off run
     - -18.5 after the post-placement repair (repair's figure); -38.8 after the tree's repair;
       -80.0 at global route; -65.7 routed (flow's extraction)
     - -704 after placement; -4,493 after the tree; -13,957 at global route; -6,814 routed
     - -17.5 to the 20 ps margin after the tree (repair's figure), 8,355 hold buffers; -19.9
       at global route; -18.7 routed
     - 0
     - 12 (M4 spacing at one pin of each ``fakeram_256x64``); 30,110 after round 0
     - 14,879 with taps and buffers, at global route
     - 121,121 with taps, at global route
     - 51.8% (flow's figure, at global route)
     - n/a
     - :doc:`rebuild`, :doc:`tile_supply_grid`, :doc:`first_signoff`
   * - 30
     - spine of the frozen RTL, flow of commit 9897f12, tile views of the placed tile (placement)
       and of the tile after its tree (tree and global route)
     - global route without the flow's repair; detailed route on 8 threads (64 min, peak
       25.8 GB); fill and final database; the ECO stage with its grid and name repairs; GDS
     - -64.1 after placement (flow's figure); -332.8 after the tree's repair; -367.3 at global
       route
     - -609 after placement; -4,053 after the tree; -20,333 at global route
     - -58.4 to the 20 ps margin after the tree (repair's figure), 3,367 hold buffers; -54.5
       at global route
     - 0
     - 0 (5,886 after round 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`rebuild`, :doc:`first_signoff`
   * - 51
     - frozen RTL; gap of 0.192 um between stacked macros, no row on the south edge, no M6
       strap without a cut, no dont_touch on scan_out buffers, SLVT clock tree, useful skew,
       repair at global route (outline 204.48 x 253.44 um)
     - global route; detailed route on 12 threads (2 h 10 min, peak 41.3 GB); ECO stage, GDS
       and views; not judged by sign-off (database lost with the machine)
     - -44.7 after the repair at global route (-19.3 after placement, -25.5 after the tree);
       -21.7 in the flow's final report of the ECO database
     - -353 at global route; -120.4 final
     - +18.0 at global route; +11.2 final
     - 0 at the route, 2 tracks in one gcell after the repair
     - 0 (router)
     - 15,015 (26,953 with the macros)
     - 122,769 with taps and buffers
     - 52.1%
     - n/a
     - :doc:`tile_run51`
   * - 52
     - run 51's flow and outline; twiddle phase with chunk products added in pairs; small arrays
       mapped one word an element in synthesis; empty build on a new machine, 8 threads
     - global route; stopped in the detailed route at the end of the session
     - -8.1 after placement repair (run 51: -19.3); -42.0 after the repair at global route
       (run 51: -44.7)
     - -121 after placement; -252.9 at global route
     - +0.6 after placement; +18.6 at global route (1,594 hold buffers there)
     - not read
     - not run
     - n/a
     - 122,097 at global route
     - 52.0% at global route
     - n/a
     - flow's stage reports (runs/tile_run51.rst for the flow)
   * - 31
     - top of the frozen RTL with the clock settings of runs/top_clock_trials.rst; tile views
       written from run 52's tile after its tree (4_cts), 4 threads
     - global route; not routed
     - -54.9 after detailed placement; -612.7 after the tree (the tree step's own figure);
       -389.7 at global route
     - -935 after placement; -7,557 at global route
     - +15.1 after placement; +19.7 at global route (2,278 hold buffers)
     - not read
     - not run
     - n/a
     - n/a
     - 85.3% (tiles counted as macros)
     - n/a
     - flow's stage reports; paths not yet read
   * - 53
     - run 52 repeated from an empty build on a new machine (commit 91d6064), 8 threads to
       global route, 12 in the detailed route
     - global route, detailed route, ECO stage and views (runs/tile_run53.rst)
     - -8.1 after placement repair, -83.3 after the tree (the tree step's figure), -42.0 after
       the repair at global route: each equal to run 52's
     - -121 after placement; -252.9 at global route
     - +18.6 at global route (1,594 hold buffers there)
     - see runs/tile_run53.rst
     - see runs/tile_run53.rst
     - n/a
     - see runs/tile_run53.rst
     - see runs/tile_run53.rst
     - n/a
     - :doc:`tile_run53`
   * - 32
     - top run 31 repeated with tile views written from run 53 after its tree, 4 threads
     - global route; not routed
     - -54.9 after detailed placement, -612.7 after the tree, -389.7 at global route: each
       equal to run 31's
     - -935 after placement; -7,557 at global route
     - +19.7 at global route (2,278 hold buffers)
     - not read
     - not run
     - n/a
     - n/a
     - 85.3% (tiles counted as macros)
     - n/a
     - :doc:`tile_run53` (the top's paths at global route)
   * - 54 to 56
     - tile synthesis and floorplan only, for the rtl check on the floorplan netlist: 54 with the
       case tables mapped to logic, 55 also with H derived from a registered choice, 56 with
       the whole address generator change of commit 20e0a1c
     - floorplan (scan flops swapped in)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synthesised cells in the size check: 100,510 (54), 99,550 (55), 100,240 (56)
     - n/a
     - n/a
     - :doc:`tile_array_names`; the rtl check passes on trial 56
   * - 57
     - tile RTL of commit 20e0a1c from an empty build, flow of commit fbc82ef: hold margin 12 ps,
       scan chains reordered by leaf and clock arrival after the tree, M2 and M3 held back by
       45% and 30% in global route; 8 threads to global route, 10 in the detailed route
     - detailed route, final report, ECO stage (grid only), views and sign-off in part
       (runs/tile_run57.rst)
     - -15.1 after placement repair, -20.4 after the tree's repair, -54.7 after the repair at
       global route, -22.3 routed (sign-off, SS)
     - -55.8 after placement; -370.9 at global route
     - +12.0 at global route; 1,107 hold buffers after the tree and 681 at global route; -2.6
       routed (sign-off, SS)
     - 0
     - 26,019 in the first iteration, 0 after the fifth
     - not read
     - 100,253 synthesized
     - n/a
     - n/a
     - :doc:`tile_run57`
   * - 33
     - top RTL after the station (R17) and reset synchronizer (R18) changes, SDC of the new
       limits, mirrored M7 and M9 grid; tile views of run 57's floorplan; 4 threads
     - placement; the tree and global route were not run in this session
     - -54.5 after detailed placement (run 32: -54.9)
     - -82.7 after detailed placement (run 32: -935)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,384 synthesized
     - n/a
     - n/a
     - :doc:`top_supply_symmetry`; picture and timeline in :doc:`top_run33`
   * - 33b
     - run 33's placement (copy) with the reserved-track obstructions, then the tree with the
       spine's clock trunk and global route, scripts of commit 1c73d74; tile views of run 57's
       tree; 4 threads
     - global route; not routed
     - -166.5 after the tree's repair (the tree step's figure); -85.9 at global route (flow's
       figure), -86.0 in func at SS
     - -195.9 at global route
     - +20.0 at global route (2,808 hold buffers after the tree, 62 at global route)
     - 0
     - not run
     - n/a
     - 38,065 standard cells at global route
     - n/a
     - n/a
     - :doc:`top_clock_structure`, :doc:`top_reserved_tracks`
   * - 33c
     - run 33b's tree database with the reserved-track obstructions deleted; global route only,
       4 threads
     - global route; not routed
     - -85.9 at global route (flow's figure), as run 33b
     - -195.9 at global route
     - +20.0 at global route (62 hold buffers there)
     - 0
     - not run
     - n/a
     - 38,065 standard cells at global route
     - n/a
     - n/a
     - :doc:`top_reserved_tracks` (route guides equal to run 33b's)
   * - 57e
     - run 57's routed database through one pass of the timing ECO stage (commit ffe62cc, sign-off's
       parasitics, 5 ps setup and hold margins, 5% slew margin); 10 threads
     - ECO, final report, GDS, views, sign-off (runs/tile_run57.rst, Timing ECO)
     - -22.72 routed (flow's extraction); -22.7 in sign-off at SS, 23 endpoints
     - -133.6 routed (flow's extraction); -116.7 in sign-off
     - +8.2 (SS) and +5.2 (FF) in sign-off, every mode; 21 hold buffers in the ECO
     - n/a
     - 1,184 in the router's first iteration, 0 after the sixth
     - n/a
     - 32 cells inserted, 88 resized
     - n/a
     - n/a
     - :doc:`tile_run57`
   * - 34
     - top RTL of run 33; trunk and trims with the mean register latency (design review R20),
       reserved-track obstructions, tile scan inputs cut outside shift; tile views of run 57e
       (routed, derate shifts at the inputs, landing supply pins); 4 threads
     - routed (2 h 15 min, 25.4 GB), ECO stage, whole sign-off (3 h 05 min at 12 jobs)
     - -24.3 at global route (u_tile6/rst_n); -53.9 in sign-off at SS (pair 3 reset register to
       its tiles' rst_n, 7 endpoints)
     - -48.5 at global route; -145.9 in sign-off
     - +20.0 at global route; +12.0 (FF) in sign-off, every mode; 2,885 hold buffers after the
       tree, 83 at global route, 3 in the ECO
     - 0
     - passes (981 windows), the top's first DRC to end
     - 3,937.8 (sign-off's cell area outside the tiles and macros)
     - 18,376 synthesized
     - n/a
     - n/a
     - :doc:`top_run34`
   * - 34b
     - run 34's base route through the ECO stage again, with the pair reset registers clocked
       earlier where their tile pins miss (``top_reset_skew.tcl``) and a 10 ps setup margin; 4
       threads
     - ECO stage and finish; sign-off's timing checks only
     - 0.0 after the repair before its route; -27.8 after its route (flow's extraction)
     - -135.6 after its route
     - +29.0 (SS) and +7.1 (FF) after its route
     - n/a
     - not run
     - n/a
     - 25 inserted, 63 resized in the ECO
     - n/a
     - n/a
     - :doc:`top_run34`
   * - 34q
     - run 34's placement (copy); the tree with every pair station on its pair's quarter node,
       station wires repeated at 140 um, and global route; tile views of routed run 57e; 4 threads
     - global route; not routed
     - -23.9 at global route (flow's figure), -23.9 in func at SS
     - -68.3 at global route
     - +20.0 in func at FF (2,654 hold buffers after the tree, 187 at global route)
     - 0
     - not run
     - n/a
     - 25,678 standard cells without taps at global route
     - n/a
     - n/a
     - :doc:`top_clock_structure` (registers' mean 40 ps later, reset bound -0.4 ps)
   * - 34r
     - as 34q with only ``ingress_2 egress_0 egress_1`` on their quarter nodes
     - global route; not routed
     - -19.7 at global route (flow's figure), -19.7 in func at SS
     - -39.2 at global route
     - +17.4 in func at FF (2,769 + 139 hold buffers)
     - 0
     - not run
     - n/a
     - 25,653 standard cells without taps at global route
     - n/a
     - n/a
     - :doc:`top_clock_structure`
   * - 34s
     - as 34r with the station wires repeated at 70 um, scripts of commit 1a76ee2
     - global route; not routed
     - -19.5 at global route (flow's figure), -19.5 in func at SS
     - -39.3 at global route
     - +15.0 in func at FF (2,766 + 131 hold buffers)
     - 0
     - not run
     - n/a
     - 25,651 standard cells without taps at global route
     - n/a
     - n/a
     - :doc:`top_clock_structure`
   * - 58
     - tile RTL of commit a995cc7 (twiddle unfolding at the table entry, registered drained
       flag) from an empty build; M5 strap pairs every 2.7 um, M6 pair in every fourth group,
       one free site beside every cell in detailed placement (commit 92705a8); 4 threads
     - global route; not routed
     - -60.3 after placement repair, -19.7 after the tree's repair, -129.0 after the repair at
       global route
     - -474.5 after placement; -6,601.5 at global route
     - -9.5 at global route; 1,677 hold buffers after the tree and 493 at global route
     - 0 (27 extra iterations)
     - not run
     - not read
     - 99,254 synthesized, 113,774 at global route
     - 50.8% at global route
     - not read
     - :doc:`tile_run58`
   * - 59
     - tile RTL of commit 88d2a9c (lane input register on the coefficient and sample, the write
       queue's read_blocked), grid and padding of run 58, tree fixes of commit 1be17fb (port
       registers kept out of useful skew, lower tree levels on their side of the macro column,
       ties split by load); from an empty build, 4 threads, detailed route at 8
     - placed (placement repair 0.0 ps), tree (+0.6 ps after its repair); lost with its
       machine during global route
     - 0.0 after placement repair, +0.6 after the tree's repair
     - 0.0 after placement repair
     - -29.1 after the tree's repair, 1,696 hold buffers
     - n/a
     - not run
     - 24,286.7 synthesized
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run59`
   * - 60
     - run 59 again (tile RTL of commit 88d2a9c, now on main with the mbist case's tone section;
       flow of commit 1be17fb) from an empty build, 8 threads; the top's run 35 beside it
     - routed (1 h 25 min at 8 threads, 38.0 GiB), whole sign-off before its ECO stage (25
       checks pass); ECO repair done, its route stopped
     - 0.0 after placement repair, +0.6 after the tree's repair, -25.1 after the repair at global
       route (-111.7 before it); -24.4 in sign-off (rst_n into the descriptor store)
     - -97.8 at global route; -114.4 in sign-off
     - met at global route (12 ps margin); -0.5 (FF) at one endpoint in sign-off; 1,696 hold
       buffers after the tree and 548 at global route
     - 0 (29 and 23 extra iterations)
     - 0 router violations after 8 iterations; sign-off DRC passes
     - 14,202.1 (sign-off)
     - 101,238 synthesized
     - not read
     - not read
     - :doc:`tile_run60`
   * - 35
     - top of the same commit on run 60's tree views: stations on their quarter nodes (R21), each
       pair reset register fenced at its pair's rst_n pin height; 4 threads
     - routed (51 min at 4 threads), ECO stage on the routed tile's views, sign-off's timing
       checks
     - -4.9 after the tree's repair, -2.3 after the repair at global route (u_tile7/bist_start);
       -96.6 in sign-off after the ECO (u_tile6/din_valid, routed tile views)
     - -2.3 at global route; -308.5 in sign-off
     - met at global route (20 ps margin); met in sign-off, every mode and corner; 2,756 hold
       buffers after the tree, 142 at global route, 28 in the ECO
     - 0
     - 0 router violations after 4 iterations (route and ECO route)
     - not read
     - not read
     - n/a
     - n/a
     - :doc:`tile_run60`
   * - 60e1
     - run 60's routed database; ECO stage against the port budgets of routed top run 35 (committed
       fragment), sign-off's parasitics, no setup margin; 8 threads
     - ECO routed (the router laid the whole tile again, 38 min, 41.9 GB), whole sign-off
     - 0.0 after the repair (27 cells inserted, 221 resized), -42.0 after the route in the flow's
       constraints; sign-off: -29.6 (mbist, bist_start into u_mbist/first_fail), -14.8 (func)
     - -1,765 in sign-off (mbist)
     - +2.1 in sign-off, every mode and corner
     - n/a
     - 0 router violations after 4 iterations; sign-off DRC passes
     - 14,208.1 (sign-off)
     - 93,280 placed (sign-off size)
     - not read
     - not read
     - :doc:`tile_run60e`
   * - 60e2
     - run 60e1 again with a 20 ps setup margin
     - stopped: its first start crashed in the resizer's buffer removal, its second reached only
       -9.6 ps by sizing and its incremental global route ended with overflow
     - -9.6 after the repair (flow's constraints, sign-off's parasitics of 60e1)
     - -138.8 after the repair
     - +5.8
     - GRT-0116
     - not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run60e`
   * - 35e
     - run 35's routed database; ECO stage on tile run 60e1's views; 8 threads
     - ECO routed (the router laid the whole top again, 24 min), sign-off
     - -44.3 before, -7.6 after the repair, -11.3 after the route; -11.3 in sign-off (pair 3's
       ingress station into u_tile6/din_valid)
     - -11.3 in sign-off
     - -28.7 (FF) before, +5.5 after; met in sign-off, every mode and corner
     - n/a
     - 0 router violations after 4 iterations; sign-off DRC passes (981 windows)
     - not read
     - not read
     - n/a
     - n/a
     - :doc:`tile_run60e`
   * - 61
     - tile RTL of commit 7258ddf (five functional faults mended) from an empty build, flow of runs
       59 and 60; 8 threads, detailed route at 10
     - global route accepting 16 single-track overflows (attempt 61c, commits db94ada and 08c4be4,
       no repair at global route); routed (1 h 22 min 54 s at 10 threads, 40.2 GB); no ECO stage,
       no sign-off
     - -17.2 after placement repair (-171.2 before), -24.5 after the tree's repair
     - -147.6 after placement repair, -432.4 after the tree's repair
     - -41.1 after the tree's repair to its margin, 2,187 hold buffers
     - 16 after thirty rounds (GRT-0116); 429 with 5% held back on M4 to M6 (61a); sixty rounds a
       phase left 5 to 10 gcells after three phases (61b, stopped)
     - 0 router violations after 7 passes
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run61`
   * - 36
     - top of commit 7258ddf on run 61's floorplan and tree views; 4 threads, detailed route at 6
     - routed (52 min 42 s at 6 threads, 25.7 GB); no ECO stage, no sign-off
     - -13.7 after the tree's repair, -53.5 after the repair at global route (the core reset pin
       into ``u_reset_sync/u_core/first_stage``)
     - -84.1 at global route
     - +19.2 at global route; 2,727 hold buffers after the tree, 38 at global route
     - 0
     - 0 router violations
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run61`
   * - 62
     - tile RTL of commit 7258ddf from an empty build on a replaced machine, flow of run 61 with
       its global route made the default (commit e800ab6); 8 threads, detailed route at 10
     - routed (1 h 11 min 56 s at 10 threads, 41.4 GB); ECO stage 62e failed: its second route in
       the stopped session stalled at 3,888 violations; 62e1 and 62e2 routed clean (DRT-1231
       rerouted in a new session), -139.4 and -113.9 ps on the flow's extraction; whole sign-off
       run on 62e2; no views
     - -17.2 after placement repair, -24.5 after the tree's repair; routed, the flow's extraction
       with the func SDC and the committed budgets: -139.4 before the ECO, -92.2 after its slew
       repair, -3.3 after its setup repair (before its route); 62e2 routed -113.9, sign-off
       -113.9 at SS in func and mbist (187 and 245 endpoints)
     - -3,263.5 routed before the ECO
     - -41.1 after the tree's repair; routed -46.9 at FF before the ECO; 62e2 sign-off -4.8 at FF
       (ingress data inputs, 10 endpoints)
     - 16 single-track gcells after thirty rounds, accepted, as run 61
     - 0 router violations after 7 passes
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run62`
   * - 37
     - top of commit 7258ddf on run 62's floorplan and tree views, the flow of run 36; 4 threads,
       detailed route at 6
     - routed (42 min 2 s at 6 threads, 26.2 GB); no finish or ECO stage, since the tile's ECO
       failed; no sign-off
     - -13.7 after the tree's repair, -53.5 after the repair at global route (the core reset pin
       into ``u_reset_sync/u_core/first_stage``), as run 36
     - -84.1 at global route
     - +19.2 at global route; 2,727 hold buffers after the tree, 38 at global route
     - 0
     - 0 router violations after 7 passes
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run62`
   * - 63
     - tile RTL of commit 7258ddf, run 62's database after the tree, with the repair at global
       route on again (commit 913bce0); 10 threads
     - global route with repair (2 h 2 min, 3.7 GB); its detailed route was lost with the machine
     - -102.9 at global route before its repair, -37.6 after the setup repair, -39.2 at the end of
       the stage
     - -2,786.7 after the setup repair
     - +0.2 after the hold repair (12 ps margin not reached at one scan input)
     - 16 single-track gcells after thirty rounds, accepted
     - not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run63`
   * - 64
     - tile RTL of commit 7258ddf from an empty build on a replaced machine, the flow of run 63
       with the hold repair at global route held to 40 passes (commit 0faa0ce, taken back in
       commit b975a37); 8 threads to the tree, 10 from global route on
     - global route with repair (2 h 30 min 44 s, 3.7 GB); detailed route in its fourth pass at the
       record's close
     - -17.2 after placement repair, -24.5 after the tree's repair, as run 62; -102.9 at global
       route before its repair, -37.6 after the setup repair, -39.2 at the end of the stage, as
       run 63
     - -2,786.7 after the setup repair
     - -41.1 after the tree's repair; -44.9 after the hold repair at global route (TNS -340.0,
       stopped at the pass limit, one twiddle scan input)
     - 16 single-track gcells after thirty rounds, accepted
     - 18,190, 3,139 and 1,974 after the first three passes
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run64`
   * - 38
     - top of commit 7258ddf on run 64's floorplan and tree views, the flow of run 37; 4 threads,
       detailed route at 5 beside the tile's global route
     - routed (1 h 30 min 19 s at 5 threads beside the tile's global route, 26.3 GB); no finish or
       ECO stage, since the tile has none yet; no sign-off
     - -13.7 after the tree's repair, -53.5 after the repair at global route (the core reset pin
       into ``u_reset_sync/u_core/first_stage``), as run 37
     - -84.1 at global route
     - +19.2 at global route; 2,727 hold buffers after the tree, 38 at global route
     - 0
     - 0 router violations after 7 passes (4,598, 675, 419, 4, 3, 3, 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run64`
   * - 65
     - tile RTL of commit 7258ddf from an empty build on a replaced machine, the flow of run 63
       (one repair call at global route) with resistance-aware layer assignment at global route
       (commit 88d32f7); 8 threads to the tree, 10 from global route on
     - routed and finished (global route with repair 1 h 36 min 39 s, 3.7 GB; detailed route
       1 h 27 min 34 s, 41.4 GB; finish about 7 minutes); its build was lost with the machine
     - -17.2 after placement repair, -24.5 after the tree's repair, as run 64; -92.7 at global
       route before its repair, -37.4 after the setup repair (87 endpoints), -39.1 at the end of
       the stage; routed -14.0 at SS before any ECO (flow's extraction)
     - -846.8 after the setup repair; routed -100.1
     - -41.1 after the tree's repair; +3.1 after the hold repair at global route (12 ps margin
       not reached); routed -5.3 at FF
     - 16 single-track gcells after thirty rounds, accepted
     - 0 router violations after 7 passes (27,668, 3,424, 2,163, 81, 17, 17, 0), 756,116 um
     - n/a
     - 110,068 routed
     - n/a
     - n/a
     - :doc:`tile_run65`
   * - 65e
     - ECO stage on routed run 65 at 8 threads, flow's extraction (no sign-off parasitics)
     - repair done; its route stopped once with DRT-1231 and was resuming when the machine was
       replaced, so no routed figure exists
     - -14.0 before, -4.4 after the repair (``u_engine/u_butterfly/p2_imag[22]``)
     - -100.1 before, -4.6 after the repair
     - -5.3 at FF before, -3.7 after the repair (ingress data inputs, 13 pads on 30 inputs, 15 hold
       buffers)
     - n/a
     - 1,395 and 313 violations after the route's first two passes
     - n/a
     - 32 inserted, 138 resized
     - n/a
     - n/a
     - :doc:`tile_run65`
   * - 39
     - top of commit 7258ddf on run 65's floorplan and tree views, the flow of run 38; 4 threads
     - global route (taken over by 39b)
     - -13.7 after the tree's repair, -53.5 after the repair at global route (the core reset pin
       into ``u_reset_sync/u_core/first_stage``, its held wires on M2), as run 38
     - -84.1 at global route
     - +19.2 at global route; 2,727 hold buffers after the tree, 38 at global route
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run65`
   * - 39a
     - as 39, with only the reset synchronizers' first stages held beside the reset pins (commit
       2e95b7d, taken back in commit 0e8b446)
     - placement (stopped)
     - -297.7 at placement (ideal clocks), against +12.1 for run 39; the reset pins' wires 47.3 ps
     - -188,771.7 at placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run65`
   * - 39b
     - run 39's tree, global route with resistance-aware layer assignment (commit 88d32f7); route
       at 5 threads beside the tile's global route
     - routed (42 min 40 s, 25.6 GB); no finish or ECO stage, since the tile has none yet; no
       sign-off
     - -4.3 at global route before its repair (9 endpoints), +0.5 after it
     - 0.0 at global route
     - +20.0 at global route (92 hold buffers)
     - 0 (7.61% of the tracks)
     - 0 router violations after 7 passes (6,899, 831, 565, 24, 8, 8, 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run65`
   * - 66
     - run 65 again from an empty build on a replaced machine (commit c404198); 8 threads to the
       tree, 10 from global route on
     - routed (global route with repair 2 h 26 min 24 s on this machine, 3.8 GB; detailed route
       1 h 22 min 36 s at 10 threads, 41.7 GB)
     - as run 65 to the picosecond: -92.7 at global route before its repair, -37.4 after the
       setup repair (87 endpoints), -39.1 at the end of the stage
     - -846.8 after the setup repair
     - +3.1 after the hold repair at global route (2,187 hold buffers after the tree, 14 at
       global route)
     - as run 65
     - 0 router violations after 7 passes (27,668, 3,424, 2,163, 81, 17, 17, 0), 756,116 um, as
       run 65
     - n/a
     - 110,068
     - n/a
     - n/a
     - :doc:`tile_run66`
   * - 40
     - run 39b again from an empty build (commit c404198); 4 threads, route at 5 beside the
       tile's global route
     - routed (1 h 10 min on this machine); no finish or ECO stage yet
     - as run 39b: +0.5 after the repair at global route
     - 0.0 at global route
     - +20.0 at global route (92 hold buffers)
     - 0
     - 0 router violations after 7 passes (6,899, 831, 565, 24, 8, 8, 0), 613,749 um
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run66`
   * - 66e
     - ECO stage on routed run 66 at 8 threads, flow's extraction, with the hold swaps before the
       pads
     - repair done; its route was lost with the machine
     - -14.0 before, -4.4 after the repair (``u_engine/u_butterfly/p2_imag[22]``), as 65e
     - -100.1 before, -4.6 after the repair
     - -5.3 at FF before, -0.6 after the repair (65e: -3.7); 15 hold buffers, 54 swaps kept and
       29 taken back, no pad
     - n/a
     - not routed (lost)
     - n/a
     - 19 inserted, 156 resized
     - n/a
     - n/a
     - :doc:`tile_run66`
   * - 67
     - commit ad6806d (the butterfly's sums as adders of their own, a -min budget of 30 ps at the
       live inputs) from an empty build; 10 threads to the global route, 11 for the detailed route
     - routed (global route stage 36 min 36 s; detailed route 1 h 9 min 4 s at 11 threads, 43.3 GB)
     - -37.4 after the placement repair, -37.5 after the tree's repair, -60.0 at global route
       before its repair and -47.7 after (4 endpoints, ``u_engine/g_twiddle[1].u_twiddle/real_low_3[23]``);
       routed -20.2 (flow's final report)
     - -68.9 after the setup repair at global route; routed -20.2
     - +12.0 after the hold repair at global route (1,649 hold buffers after the tree, 3 at global
       route, 10 at placement); routed +1.1 at FF
     - 0
     - 0 router violations after 5 passes (27,614, 3,622, 1,964, 64, 0), 765,032 um
     - 25,199.6 synthesized (cells and macros)
     - 115,838
     - 53% (flow's count)
     - n/a
     - :doc:`tile_run67`
   * - 41
     - top of commit ad6806d from an empty build, on tile run 67's floorplan and tree views; 4
       threads
     - global route; its detailed route, beside the tile's, was killed by the out-of-memory
       killer after 36 min (25.6 GB)
     - +0.5 after the tree's repair; -4.3 at global route before its repair, +0.5 after
     - 0.0 at global route
     - +20.0 at global route (2,728 hold buffers after the tree, 75 at global route)
     - 0
     - not routed
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`tile_run67`
   * - 67e
     - ECO stage on routed run 67 at 14 threads, flow's extraction
     - repair done, route running at the record's close
     - -20.2 before, -4.0 after the repair
     - -33.8 before, -4.0 after the repair
     - +1.7 at FF before, +5.5 after the repair; no hold buffer, swap or pad needed
     - n/a
     - route running
     - n/a
     - 10 inserted, 224 resized
     - n/a
     - n/a
     - :doc:`tile_run67`
