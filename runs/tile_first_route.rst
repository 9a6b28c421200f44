Tile clock tree and first routing
=================================

The tile RTL of commit 034c312 went through synthesis, floorplan and placement again with the
scan chains now stitched after global placement (16 chains of 692 flops), and then on to the
clock tree and global routing for the first time, on 8 threads. Setup figures are at the slow
corner with 27 ps of uncertainty, 5% derates and 10% on the SRAMs, from the flow's own
estimates. Nothing here is from the sign-off command.

Placement
---------

Placement repeated run 13 within a few picoseconds: -18.5 ps after the post-placement repair,
against -219.5 ps at detailed placement.

Clock tree: the repair that the tree never saw
----------------------------------------------

The first tree started at -302.4 ps, and its own repair stalled at -108.4 ps after 340
iterations::

       0* | ... | -302.350 | -35155.6 | -57180.8 | 1386 | u_engine/g_lane\[0\].u_multiplier/product_real\[20\]$_DFF_P_/D
     340* | ... | -108.430 | -28537.2 | -41959.8 | 1386 | u_engine/g_lane\[0\].u_multiplier/product_real\[20\]$_DFF_P_/D

The flow's tree step reads ``3_place.odb``, which the flow copies from the detailed placement
before the post-placement repair writes ``3_6_place_repair_timing.odb``. The tree was therefore
built on the unrepaired placement, whose worst path with ideal clocks reads -219.5 ps. The
placement target now copies the repaired database over ``3_place.odb``.

The tree itself also cost about 100 ps on the multiplier paths. Its register tree was seven
levels of BUFx24 deep with 501 ps of insertion at most, and the launching leaf of the worst
path alone took 128 ps. The platform estimates clock wires at 51 ohm/um, so the builder chose
large buffers and long chains. With the clock wires taken as M5, BUFx12 as the only tree buffer
and levels balanced, the largest insertion fell to 391 ps and the worst path to -268.3 ps on the
unrepaired placement (a probe of the tree alone, before any repair).

.. list-table:: Register tree before repair (probe sessions on the tree step's snapshot)
   :header-rows: 1

   * - Tree
     - Latency min (ps)
     - Latency max (ps)
     - Worst setup (ps)
   * - Stock (BUFx24, 51 ohm/um)
     - 200.3
     - 501.0
     - -302.4
   * - M5 wires, BUFx12, balanced levels
     - 153.2
     - 391.3
     - -268.3

The 238 ps between the earliest and latest registers in these probes were first read as the
clock gates' doing: the tree builder puts the 43 gates on a tree of their own, three levels deep,
while the register tree is six to seven. A later reading of the repaired database (run 45's
record, :doc:`tile_clock_gates`) corrects this: the builder's latency balancing puts nine delay
buffers ahead of the gates' tree, the gated registers sit only 8.4 ps early on average and the
worst gate's 37 ps, and the spread of 109.8 ps comes from register-tree buffers placed far from
their leaves and from the SRAM clock pins hung on ordinary leaves. ``-balance_levels`` is
obsolete in this tree builder (CTS-0132) and did nothing.

From the repaired placement the tree's repair reached -44.7 ps over 112 endpoints, with 123
buffers and 2,209 cells resized. Hold repair reported 8,818 buffers on 8,417 endpoints; the
database holds 7,908 ``hold*`` instances, 7,135 of them at scan inputs, and its worst hold slack
is -26.7 ps (the repair's message said only that it could not reach the 20 ps margin)::

  [INFO RSZ-0046] Found 8417 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8818 hold buffers.

The tree step's report reads -89.5 ps setup, worst at a descriptor-slot clock gate's enable;
that report is taken before the post-tree hook and its repair, and the repaired database reads
-44.5 ps over 110 endpoints, one of them a gate enable (run 45's record). The same report counts 3,892 hold
misses, the worst -339.4 ps from ``scan_in[12]``: the flow's written SDC times the ports against
an ideal clock, so these port figures wait for the sign-off run.

Global routing
--------------

With the platform's 25% of every layer held back, thirty rounds left 51 gcells one to three
tracks over, on the horizontal layers where the engine's read data leave the macro columns
(x 104 to 114 um, y 84 and 163 to 168 um), and the incremental route after the global-route
repair stopped::

  Total          5172556       1274479           24.64%             5 /  2 / 51
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 19%

With 15% held back (a pre-global-route hook), the router cleared every overflow after 21
rounds::

  Total          5833900       1267943           21.73%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 918904 um

The global-route repair then took the worst path from -57.2 ps over 627 endpoints to -51.4 ps
over 72, with 648 buffers and 2,645 cells resized::

      final |      36 |    2645 |      648 |     21 |   642 |    +0.3% |  -51.432 |    -4512.2 |    -1232.2 |     72 | u_engine/u_ph...

Not run
-------

Detailed routing, fill, GDS and the sign-off run of this database had not finished when this
record was written. The top has not been routed. The run table gives the figures above as run
15.
