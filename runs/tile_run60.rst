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
