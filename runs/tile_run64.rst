Tile run 64: the mended RTL from an empty build, with the repair at global route
================================================================================

The machine had been replaced once more, and the build folder with tile runs 62 and 63 and top
run 37 was gone, run 63's detailed route with it. Run 64 builds the tile again from synthesis on
the same RTL (commit 7258ddf) with the flow of run 63: the repair at global route on (commit
913bce0), and the hold repair there held to 40 passes after the setup repair (commit 0faa0ce).
Top run 38 is built beside it from the same tile views, with the top's flow of run 37. Both ran
from a clean worktree::

  make -j2 tile-cts top-grt BUILD=... THREADS=8 TOP_THREADS=4 SKIP_REPORT_METRICS=1
  make -o tile-cts tile-grt BUILD=... THREADS=10 SKIP_REPORT_METRICS=1
  make -o tile-grt tile-final BUILD=... THREADS=10 SKIP_REPORT_METRICS=1
  make -o tile-final tile-eco BUILD=... THREADS=8 SKIP_REPORT_METRICS=1

Up to the tree, every stage gave the figures of run 62 to the picosecond: -171.2 ps before the
placement repair and -17.2 ps after it (23 min 14 s), -24.5 ps after the tree's repair with hold
-41.1 ps to its margin and 2,187 hold buffers (10 min 45 s). The top's stages gave run 37's:
-13.7 ps after its tree's repair, 2,727 hold buffers, and -53.5 ps at global route at the core
reset pin (``u_reset_sync/u_core/first_stage``) with hold +19.2 ps and 38 hold buffers. From
the empty build the tile's tree was done after 1 h 2 min and the top's global route after 1 h 37
min.

Global route
------------

The global route and its setup repair repeated run 63's: 16 single-track gcells accepted after
thirty rounds, then 762 endpoints at -102.9 ps repaired to -37.6 ps (256 buffers, 1,661 cells
resized, 1,388 of them threshold swaps; 33 min 26 s). Commit 0faa0ce had split the flow's one
repair call into a setup call and a hold call held to 40 passes, to end the long hold repair of
run 63. It did the opposite::

  repair_timing ... -hold -max_passes 40 -verbose
  [INFO RSZ-0046] Found 1112 endpoints with hold violations.
         0 |  0 |    0 | 0 | +0.0% | -67.585 | -6821.788 | .../g_twiddle[1].u_twiddle/coefficient_imag[13]$_DFF_P_/SI
     final |  1 |  136 | 0 | +0.5% | -44.859 |  -340.046 | .../g_twiddle[1].u_twiddle/coefficient_imag[13]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Took 4417 seconds: repair_timing ... -hold -max_passes 40 -verbose
  [INFO FLW-0009] Clock clk slack -39.154

The hold repair ran 1 h 14 min and stopped at the pass limit with -44.9 ps (TNS -340.0 ps) at the
same scan input where run 63's single call had reached +0.2 ps in about an hour. Its TNS stopped
falling at about the 680th of its 1,110 iterations, and the rest changed buffers for no gain. The
limit is taken back (commit b975a37). The stage took 2 h 30 min 44 s (3.7 GB) against run 63's 2 h 2
min.

Why that scan input is hard
---------------------------

A probe on the tree's database (placement parasitics, fast corner) shows the scan link itself::

  Startpoint: u_packer/components[56]$_DFF_P_
  Endpoint: u_engine/g_twiddle[1].u_twiddle/coefficient_imag[13]$_DFF_P_
    225.6  clock network delay (propagated)         launch, the packer's leaf
     36.6  .../components[56]$_DFF_P_/QN
     21.4  hold26328/Y (BUFx2)
    331.5  clock network delay (propagated)         capture, the twiddle generator's leaf
    -57.9  slack (VIOLATED)                         setup of the same link at SS: +718.3

The chain runs from a flop of the packer into the twiddle generator, whose registers the useful
skew step clocks later (530 registers by 419 buffers in this run), so the link crosses 106 ps of
clock skew at FF. The scan order step (``scan_reorder.tcl``) sorts flops by clock arrival only
inside windows of 48, so a rise in arrival stays where two windows meet. Such a link has 718 ps
of setup to spare and wants padding, not repair rounds; the ECO stage pads each input still short
(``route_eco.tcl``). Ending chains' windows at large arrival steps would remove the cause; it was
not tried.


Detailed route of the top (run 38)
----------------------------------

The top's route waited for nothing from the tile but its tree views and ran beside the tile's
hold repair at 5 threads, so that the tile's detailed route could have the machine to itself
afterwards: 1 h 30 min 19 s, 26.3 GB peak, 0 violations after seven passes (4,598, 675, 419, 4,
3, 3, 0), 613,793 um of wire. Run 37 took 42 min at 6 threads alone. The top has no finish stage
yet, since that merges the tile's GDS from its ECO stage.


Open
----

- The tile's detailed route started at 19:15 at 10 threads, after the top's route, alone on the
  machine. Its first three passes read 18,190, 3,139 and 1,974 violations (run 62: 26,649, 3,093
  and 2,126), 39.5 GB at most so far, and it was in its fourth pass when this record was closed.
  Its result, the ECO stage, the tile's views, the top's finish and ECO stages, both sign-offs and
  flat timing on this run are not in this record.
- The scan link above, and any like it, is left to the ECO stage's pads.
