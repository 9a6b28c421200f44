Tile clock gates and register tree balance
==========================================

Run 15 left the tile's tree with a clock gate enable at -89.5 ps in the tree step's report and
8,818 hold buffers, and the record blamed the 43 clock gates, which the tree builder puts on a
tree of their own. We measured run 15's database again, rebuilt its tree from the same placed
tile, and balanced the tree in the flow's post-tree hook. Every run here started from the
repaired placement of run 15, on 3 threads. Run 45 is the flow's own tree step with the
committed scripts; runs 41 to 44 repeat that step in a session of our own. Latencies are late arrivals of the rising edge at the
slow corner with the SDC's 5% derates, from placement estimates with the tree's wires taken as
M5 (``make clock-skew``). Setup and hold are the flow's own figures with both corners loaded,
27 ps of setup uncertainty and the 20 ps hold margin. Nothing here is from the sign-off command,
and the SRAM figures rest on the typical-only views.

What the tree builder did
-------------------------

The builder puts every clock gate on a tree of its own, the one it keeps for macros, because a
gate's clock pin is no register sink. The register tree hangs off a buffer of its own::

  [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 9029 sinks.
  [INFO CTS-0102]  Path depth 3 - 3           (clk, the gates)
  [INFO CTS-0102]  Path depth 6 - 7           (clk_regs)
  [INFO CTS-0102]  Path depth 2 - 2           (each gate's own registers)

``-balance_levels`` does nothing in this version of OpenROAD (``CTS-0132 -balance_levels is
obsolete``). The builder's latency balancing then runs on its own, and it put 9 buffers ahead of
the gates' tree (``CTS-0036 inserted 9 delay buffers``). That balances the gated registers against
the others on average over all gates, and it did so well: the gated registers of run 15 are 8 ps
early on average, and the worst gate's registers 37 ps early. The 200 ps figure of the first
record came from a probe of the stock tree, before the M5 wires and the builder's balancing.

What the gates do cost is the enable check. A gate's clock pin leads its registers by its own
delay and its two levels of tree, about 110 ps, so the enable paths lose that much of the cycle.
That is the -89.5 ps of the tree step's report, which is the slack before the post-tree hook and
its repair. After the repair run 15's database reads -44.5 ps, and only one of the 110 failing
endpoints is a gate enable.

The spread at the registers comes from the register tree itself. The builder set the buffers of
the lower west part of the register tree on the east side of the macro columns, so 13 leaf
buffers of the engine channel hang on a last-level buffer 90 to 108 um away and come 45 to 65 ps
late (138 tree wires in all are longer than 40 um)::

  clkbuf_6_14__f_clk_regs   at (122.4, 94.5) um, 15 leaves
  clkbuf_leaf_20_clk_regs   at (34.5, 103.4) um, 14 flops, 118.9 ps against about 60 elsewhere

The SRAMs' clock pins (25 fF each), which the hook hung on the nearest leaf, slowed those leaves
further, and the latest SRAM came 81 ps after the mean of the ungated registers.

The hold buffers are nearly all on scan paths. Of 7,908 hold buffers left in run 15's database,
7,135 drive a scan input. Before the repair, 7,162 of the 11,072 scan inputs were within the
20 ps margin, and with ideal clocks 4,448 still were (none below zero), so about 4,400 of them
follow from the margin and the flops' short clock-to-output, whatever the tree. Scan neighbours
on different leaves were the rest: 4,798 of 5,991 such pairs within the margin against 2,358 of
5,062 pairs that share a leaf (run 44's tree).

Fix
---

The post-tree hook now runs our own script on the tile (``flow/scripts/tile_clock_balance.tcl``)
before the port budgets and the repair. It keeps the builder's structure and depth and:

- moves every register tree buffer between the root and the leaves to the centre of its loads,
  from the last level up, with the builder's dummy loads, so that the long wires run with a
  single load near the root
- gives each SRAM a leaf buffer of its own (BUFx24) on the nearest last-level net
- legalizes, then delays every branch whose registers come early with BUFx2 buffers ahead of its
  input, one at a time, until its registers' mean is within half a step of the latest last-level
  branch: the last-level buffers, then the leaves and SRAM buffers, then each clock gate

Delaying each gate's clock pin by its own registers' arrival also moves the gate's clock later,
which is what its enable paths need.

Runs
----

.. list-table:: Tree before its repair (registers 11,072, SRAMs 16, gates 43; ps)
   :header-rows: 1

   * - Run
     - Tree
     - Free registers
     - Gated registers
     - Gate clock pins
     - SRAMs
     - Spread at the flops
     - Setup
     - Hold
   * - 41
     - run 15's tree rebuilt, as the flow builds it
     - 318.9 to 416.8 (346.6)
     - 307.0 to 353.7 (338.2)
     - 175.1 to 242.3
     - 344.3 to 427.8
     - 109.8
     - -89.5
     - -65.1
   * - 42
     - far leaves moved onto the nearest last-level net, gates delayed
     - 303.0 to 404.7 (349.2)
     - 334.2 to 366.9 (347.2)
     - 218.2 to 263.4
     - 333.1 to 416.3
     - 101.7
     - -89.3
     - -39.4
   * - 43
     - copies of far last-level buffers at their leaves, gates delayed
     - 316.2 to 403.5 (354.6)
     - 342.2 to 371.9 (356.2)
     - 218.2 to 269.3
     - 323.4 to 407.5
     - 87.3
     - -77.8
     - -37.1
   * - 44
     - buffers moved to the centre of their loads, SRAM leaves, gates delayed
     - 355.7 to 403.1 (374.1)
     - 355.7 to 382.6 (366.2)
     - 237.3 to 288.4
     - 378.1 to 405.2
     - 47.4
     - -106.5
     - -50.6
   * - 45
     - run 44 and every early branch delayed (the committed script)
     - 379.9 to 410.2 (398.1)
     - 382.3 to 417.7 (401.3)
     - 276.6 to 313.6
     - 390.8 to 419.6
     - 37.8
     - -92.3
     - -47.7

Runs 42 and 43 failed. Moving a far leaf onto a nearer last-level net loaded that net and made
its own leaves late, and a copy of a last-level buffer at the far leaves only moved the long
wire up one level, onto a net that then had eleven loads.

In run 45 the gated registers sit 3.3 ps after the ungated ones on average (run 15: 8.4 ps
before), and the furthest gate's registers 14.7 ps (run 15: 37.0 ps before). The gates' clock
pins come about 60 ps later than in run 15, so their enable paths gain that much. The script
added 276 BUFx2 (77 on last-level branches, 70 on leaves, 129 on gates) and 16 BUFx24, and the
mean insertion delay rose from 345.0 to 398.7 ps. Its own lines in the tree step's log::

  Moved 95 register tree buffers to the centre of their loads (6 levels)
  Gave 16 SRAM clock pins a leaf buffer of their own
  Target late arrival at the registers 398.9 ps
  Delay buffers: 77 on last-level branches, 70 on leaves, 129 on clock gates

.. list-table:: After the tree step's repair (setup repair stops at 300 iterations; hold in full)
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Hold (ps)
     - Hold buffers in the database
     - Spread at the flops (ps)
   * - 15
     - -44.5
     - -1,315.5
     - 110
     - -26.7
     - 7,908 (the repair's own line: 8,818)
     - 109.8
   * - 45
     - -39.0
     - -1,850.4
     - 156
     - -17.3
     - 7,688 (the repair's own line: 8,355)
     - 38.1

The repair's ``RSZ-0032 Inserted N hold buffers`` counts more than the buffers that stay in the
database, so the table counts the ``hold*`` instances. Of those, 7,135 (90%) and 7,143 (93%)
drive a scan input. Run 45's worst path, a multiplier product as in run 15, launches at
393.2 ps and captures at 347.3 ps (early, derated), with 22.6 ps given back for the common part
of the two clock paths. The wider failing set is probably the price of 54 ps more insertion
delay, since the 5% derates act on all of each clock path below the common point.

Run 44 went through the repair too, in a session that left out the flow's ``set_dont_use``, so
its hold repair used HB4xp67, which the flow bars. Its figures are not comparable and are left
out, except that its worst setup path (-65.1 ps) launched at 393.4 ps and captured at 324.9 ps,
on two moved branches of different lengths, which is why run 45 delays the early branches.

Not run
-------

Global routing, detailed routing and sign-off of the balanced tree were not run, nor the fast
corner's latencies, and the top's tree is untouched (the hook's change is for the tile only).
``make clock-skew`` has not been run on a top database, since none has a tree yet. The hold
margin and the scan order, which set most of the remaining hold buffers, were left as they are.
Stitching the chains after the tree, so that neighbours share a leaf, would be the next step for
the hold buffers.
