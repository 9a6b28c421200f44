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

The 238 ps between the earliest and latest registers come from the 43 clock gates. The tree
builder puts them on a tree of their own, three levels deep, while the register tree is six to
seven, so every gated register is clocked about 200 ps early. That costs setup on paths into a
clock gate's enable and hold on paths out of gated registers, and it is the first work of
closure on this tile.

From the repaired placement the tree's repair reached -44.7 ps over 112 endpoints, with 123
buffers and 2,209 cells resized. Hold then needed 8,818 buffers (2.5% of area) on 8,417
endpoints, and the last endpoints stayed 6.8 ps short of the 20 ps margin::

  [INFO RSZ-0046] Found 8417 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8818 hold buffers.

After legalization the tree step's report reads -89.5 ps setup, worst at a descriptor-slot clock
gate's enable, which is the early gate clock described above. The same report counts 3,892 hold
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
