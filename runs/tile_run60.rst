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
