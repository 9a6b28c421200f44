Tile run 53 and top run 32: the rebuild of runs 52 and 31 on a new machine
=========================================================================

The build folder was empty again at the start of this session. Tile run 53 is run 52 (commit
91d6064: twiddle phase change, small arrays mapped one word an element) rebuilt from synthesis,
and top run 32 is top run 31 with tile views written from run 53's tree. Both were run with
the thread counts of runs 52 and 31 and gave the same figures at every stage that both reached.

Timeline (tile, 8 threads to global route)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Flow's figure
   * - synthesis, floorplan, placement and its repair
     - 1 h 00 min after the start (the placement repair alone 16.7 min)
     - -8.1 ps, TNS -121 ps
   * - clock tree
     - 20 min later
     - -83.3 ps (the tree step's own figure, before the useful skew and the repair at global
       route)
   * - global route with its repair
     - 69 min later (beside the top's run, the trials and a bench check)
     - -42.0 ps, TNS -252.9 ps, hold +18.6 ps after 1,594 hold buffers
   * - detailed route, 12 threads
     - killed by the kernel for lack of memory after 1 h 30 min, at the start of its 7th
       iteration
     - violations after each iteration: 28,252; 3,512; 2,282; 59; 11; 9; 9. Peak 40.1 GB
       (router's count), 41.1 GB (process)

The top's paths at global route (run 32)
----------------------------------------

The flow's report of the top at global route (``5_global_route.rpt``, flow SDC with scan_en and
test_mode free) reads -389.7 ps. Its three worst kinds of path:

- ``rst_n`` to the core reset synchronizer in the ring half (``u_reset_sync.u_core_in_ring``),
  -389.7 ps. The input delay of 400 ps starts at the mean clock arrival of the spine's
  registers, 664 ps at this stage, and the bound is one period (set_max_delay 888.9 ps) with no
  capture clock; the wire from the west pin takes three repeaters and about 200 ps. This is the
  conflict listed as ``lock_reset_budget``: with the tiles balanced against the spine, the
  spine's mean arrival is above the 488.9 ps that the two bounds leave.
- ``scan_in[64]`` to ``u_tile3``, -138.9 ps: the same 400 ps budget from 664 ps, three repeaters
  and 260 ps of wire, against a tile clock pin that the tree reaches at 312 ps. In func and
  mbist the sign-off's SDC holds scan_en at 0, so this is a flow figure; sign-off's view of the
  scan ports in run 30 is under ``ulsc_top:slack``.
- ``u_ctl_parser`` station to ``u_tile7.dsc_data[8]``, -1.0 ps: the tile's setup of 147.8 ps at
  that pin, after two placed buffers.

The tree's depth is the reason for the 664 ps: the spine's registers are balanced against the
tiles' own insertion delay (about 330 ps in the views of the tree), and the tree puts 13 BUFx24
stages and a repeater between the clock pin and the reset synchronizer's register to reach that
arrival.

The lost detailed route
-----------------------

The detailed route of run 53 started at global route's end with 12 threads and was at its
stubborn-tiles iteration with 9 violations (4 on M2, 4 on M3, 1 on M4) when the kernel killed it
(``Out of memory: Killed process ... openroad.bin``, 39.4 GB resident). Beside it ran the
synthesis trials and the sign-off's bench and mutant checks of the RTL change after the freeze,
whose simulator builds of the eight-tile bench took the last free memory. Run 51 routed alone
at 41.3 GB. The rule this leaves: nothing that builds the eight-tile bench runs beside a
detailed route of the tile. The route was not restarted, since it and the ECO and sign-off
after it would not end within the session, and the CI run of the landing needed the machine.

So this session has no routed tile, and the tile's sign-off rows for slack, electrical and
routing still rest on run 50 (sign-off) and run 51 (flow's final report).
