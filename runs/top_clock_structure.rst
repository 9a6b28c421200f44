Top clock structure and placement repair
=========================================

Run 32's top reached global route at -389.7 ps with the tree builder's own tree over the spine.
Its registers were clocked 605 to 755 ps after the clock pin at SS (global-route parasitics),
13 BUFx24 stages deep, the end tiles' clock pins 60 ps after their target, and 162 register
clock pins over 60 ps of slew. Sign-off of run 30, built the same way, found port registers up to
70.2 ps from the mean against 44.4 ps, 172 egress-station clock pins at 196.7 ps of slew at TT,
and 479 pins over the 320 ps slew limit. This record covers the clock structure that replaces
that tree, and two changes to the placement repair. Both were run from run 32's databases with
the views of tile run 53, 4 threads.

Cause
-----

The tree builder sees the spine as one sink region of 27 x 795 um. Its H-tree over that region
is buffered every 60 um or so, and its clusters of 12 registers hang at different depths of it,
so the registers' arrivals spread over 142 ps at SS even with placement parasitics. The
tile pins were then hung on whatever tree net came nearest to their target.

The depth of the spine's tree is not what sets its mean arrival. The end tiles' clock pins lie
about 600 um of wire from the clock pin (through the middle channel, then 395 um along the
spine). Chains of buffers along the spine, with the clock wires estimated as M5, gave at best
0.45 ps/um at SS (``BUFx12f`` in SLVT every 100 to 120 um; ``BUFx24`` in LVT every 136 um gave
0.58). So the end tiles' pins cannot be clocked much before 345 ps at SS, and with the tile's
insertion delay of 267.9 ps the spine's registers must sit at about 615 ps. The one-period bound
of the reset inputs leaves 488.9 ps for that mean (``lock_reset_budget``), which this floorplan
cannot give.

Slew: the tile's views carry no slew limit, so the flow's repair never saw the wires into the
tiles, and 311 pins (tile inputs, mostly from the ingress stations, and the stations' own long
nets) were over 320 ps at SS after run 32's placement. The worst, 1,287 ps at global route, is a
tie cell in the ingress port fence that drives an input of all four ingress stations over 446 um.
The fences themselves leave room: legalization after repair moved no cell more than 2.5 um in
run 32, and 2.4 um in the rerun below.

Fix
---

``flow/scripts/top_clock_trunk.tcl`` (``PRE_CTS_TCL``) builds a binary tree along the spine's
middle: a buffer at the clock pin, the middle channel to the root at half the die's height, and
nodes at the centres of the halves, quarters, eighths and sixteenths of the height, with
repeaters on any branch over 140 um. Every branch of a level is as long as the others, so the
nodes of a level match at every corner. Each tile pair's clock pins lie within 8 um of a
quarter's node and hang on it through a buffer beside each pin. The registers are sorted into
sixteenths and, at most 180 to a tap, onto 23 taps; the tree builder builds only below the taps
(``-clk_nets``), and ``ring_clk`` as before.

``flow/scripts/top_clock_trim.tcl`` (in ``POST_CTS_TCL``) then delays each tap to the latest
tap's mean arrival, delays the registers' branch below each quarter's node until the registers'
mean less the tile's insertion delay is no earlier than the latest tile pin, and delays each tile
pin to that target. Delay is added in front of the tap, branch or pin buffer, by buffers and by
the size of that buffer, each chosen by the arrival it gives. Run ``a1`` added 31 such buffers::

  Register taps: 23, latest 540.0 ps, mean of the registers now 533.1 ps
  Spine registers: 2938, mean arrival 615.2 ps, tile pin target 347.2 ps
  u_tile0/clk arrival 348.6 ps, target 347.2 ps
  u_tile4/clk arrival 352.0 ps, target 347.2 ps

In placement, ``flow/scripts/top_fence_release.tcl`` (``PRE_RESIZE_TCL``) gives every load of a
tie net but the nearest its own tie cell, and sets the cells' Liberty limit of 320 ps on the
design, so that repair sees the tile pins. The tree step sets it again, for the repair after
global route. ``SLEW_MARGIN = 20`` repairs to 256 ps: of the pins over 224 ps after run 32's
placement, the global route read 4% less on average but up to 37% more.

``scripts/clock_skew.tcl`` now measures at ``CLOCK_SKEW_CORNER`` slow, typ or fast (the tile's
view of that corner), and adds clock-pin slew, the registers on port paths against the
registers' mean (midway between early and late, as the port budgets count), and at the top the
tiles' registers (pin arrival plus the view's insertion delay) against the spine's mean.

Results
-------

Runs in the build folder: ``before`` is run 32's tree step repeated from its ``3_place.odb``
with the scripts as they were (it gave run 32's figures), ``r32`` is run 32's own global route,
``a1`` is the new tree from the same ``3_place.odb``, and ``p1`` is placement (3_3 to 3_5) from
run 32's ``3_2_place_iop.odb`` with the repair changes, then the new tree. Clock figures come
from ``scripts/clock_skew.tcl`` with the functional SDC, timing from the functional SDC in one
session a corner, placement parasitics after the tree and global-route parasitics after global
route, clock wires as M5. Times are late arrivals in ps, at SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (tree)
     - a1 (tree)
     - r32 (global route)
     - a1 (global route)
     - p1 (global route)
   * - spine registers' mean arrival
     - 639.8 / 517.6 / 447.2
     - 622.8 / 502.5 / 436.6
     - 662.0 / 537.0 / 465.5
     - 637.0 / 514.7 / 447.9
     - 637.6 / 513.7 / 446.1
   * - spread of the registers' arrivals
     - 142.4 / 130.6 / 124.5
     - 27.1 / 25.7 / 26.9
     - 149.6 / 137.4 / 131.0
     - 26.8 / 27.3 / 29.4
     - 32.8 / 30.3 / 31.6
   * - tiles' registers less the spine's mean
     - -35.9 to 45.6 / -44.9 to 21.0 / -49.9 to 6.2
     - -9.1 to -2.2 / -7.2 to -2.9 / -6.8 to -4.0
     - -44.0 to 38.9 / -52.2 to 14.9 / -57.1 to 0.3
     - -13.2 to -6.3 / -10.2 to -6.1 / -9.1 to -6.3
     - -10.6 to -4.3 / -6.4 to -2.6 / -5.0 to -2.7
   * - port registers (1,072), furthest from the mean, limit 44.4
     - 82.5 / 75.5 / 71.4
     - 5.5 / 4.8 / 5.5
     - 88.2 / 81.5 / 77.6
     - 7.1 / 6.2 / 6.8
     - 7.9 / 6.3 / 6.6
   * - worst clock-pin slew (pins over 60 ps)
     - 153.2 (131) / 149.3 (116) / 148.6 (116)
     - 27.8 (0) / 23.7 (0) / 22.4 (0)
     - 168.0 (162) / 164.7 (145) / 164.6 (144)
     - 30.0 (0) / 27.2 (0) / 26.6 (0)
     - 29.5 (0) / 26.8 (0) / 26.5 (0)
   * - setup WNS / TNS, func
     - -314.1 / -4,829; -154.6 / -746; -66.8 / -309
     - -314.2 / -6,279; -154.7 / -758; -71.4 / -345
     - -364.6 / -6,942; -202.8 / -1,059; -113.8 / -541
     - -356.2 / -6,442; -195.4 / -970; -113.6 / -555
     - -360.6 / -6,061; -198.4 / -976; -112.3 / -548
   * - hold WNS, func
     - -74.8 / -83.3 / -85.6
     - +25.3 / +8.1 / -3.1
     - +25.4 / +11.4 / +1.5
     - +43.8 / +30.9 / +20.0
     - +42.1 / +30.9 / +20.0
   * - hold buffers (tree step + global route)
     - 3,714
     - 2,751
     - 3,714 + 2,278
     - 2,751 + 104
     - 2,740 + 157
   * - flow's own WNS (flow SDC)
     - -333.8 after the hook's repair
     - -315.6 after the hook's repair
     - -389.7
     - -360.6
     - -363.3
   * - global route time, overflow
     - n/a
     - n/a
     - 38 min 41 s, 0
     - 13 min 16 s, 0
     - 11 min 27 s, 0

The worst setup path at every corner is still the core reset's one-period bound (-356.2 ps at SS
in ``a1``). Setup misses at global route by kind, at SS: ``r32`` has 64 tile inputs (63 of them
scan inputs, worst -113.8 ps), 52 ``scan_out`` ports (-112.2 ps) and 44 ``eg_data`` ports;
``a1`` has 96 tile inputs (86 scan inputs, -106.2 ps; 7 ``dsc_data``, -45.5 ps), 19 ``scan_out``
ports (-44.1 ps) and 2 ``eg_data`` ports. The ``dsc_data`` paths run from the control station of
pair 3, fenced halfway to the north ports, about 480 um to tile 7: they had the 60 ps by which
the end tiles were late in run 32, and lost it when the tiles were balanced.

Slew and capacitance (pins over the limit at SS, non-clock pins, the design held to 320 ps):

.. list-table::
   :header-rows: 1

   * - Run, stage
     - over 320 ps
     - over 288 ps
     - over 256 ps
     - worst
   * - r32, placement
     - 311
     - not counted
     - not counted
     - tile inputs and the shared tie net
   * - p1, placement
     - 12
     - 56
     - 67
     - 367.3 ps, a scan flop's QN with 11 loads in the egress port
   * - r32, global route
     - 248
     - 468
     - 959
     - 1,287.2 ps, the shared tie net
   * - a1, global route
     - 251
     - 461
     - 861
     - 1,275.3 ps, the shared tie net
   * - p1, global route
     - 0
     - 0
     - 0
     - under 256 ps (600 pins over 224 ps)

Most of ``r32``'s misses are tile inputs (237 of 248, ``u_tile4/din_sym[0]`` at 903.6 ps). With
the Liberty's own limits alone, which leave the tile pins out, the same databases read 15
(``r32``), 12 (``a1``) and 0 (``p1``) misses at SS, and no capacitance miss. The placement
repair of ``p1`` found 812 slew violations and inserted 1,679 buffers (run 32: 467 and 870), and
the largest move in legalization after it was 2.4 um. The repair after global route inserted 20
buffers in 18 nets. The setup misses of ``p1`` at global route, at SS, are 99 tile inputs (89
scan inputs, -102.3 ps; 6 ``dsc_data``, -28.6 ps; 2 ``bist_start``; 2 ``rst_n``) and 16
``scan_out`` ports (-52.7 ps), besides the reset bound.

What failed or went unchecked
-----------------------------

- Sign-off was not run. The port-register figures are this project's measurement with estimated
  parasitics; in ``r32`` it finds only one port register outside 44.4 ps, where sign-off found
  567 on routed run 30, so the routed and extracted spread is larger than these estimates show.
- No run went past global route, so nothing here rests on routed or extracted parasitics. The
  trunk's wires are estimated as M5; the global router may put them elsewhere.
- The spine's mean arrival fell by about 25 ps (662.0 to 637.0 ps at global route), not to the
  488.9 ps that the reset bound needs: the end tiles set it, as above.
- The tree now has 770 clock cells against 381 (``a1``): 67 trunk buffers, 31 delay buffers, 482
  buffers and 190 dummy loads of the tree builder below the taps. Power was not measured, and a
  tree without dummy loads was not tried.
- The hook's trims land within 2 ps where a buffer fits, but a tap that needs less than a
  buffer's least delay takes only what resizing its own buffer gives (``clktrunk_tap_15_2``:
  8.7 ps asked, 0.5 ps added), and the two pins of a pair move each other.
- 12 pins stay over 320 ps after ``p1``'s placement repair, all on one net that a scan flop's
  ``QN`` drives, which repair buffered but could not bring under the limit; the repair after
  global route mended it.
- The tile's insertion delay is taken as its view's latest register (max_clock_tree_path), as
  before; its earliest is 169.3 ps at SS, so the tile's own registers spread over 100 ps.
- The new checks of ``scripts/clock_skew.tcl`` were each seen to fail once, by hand: an unknown
  corner (``clock_skew result FAIL unknown corner worst``), a top whose data ports were cut from
  their nets (``FAIL no register on a port path of clk``), a tile view without its clock tree
  path and a tile view that is not the slow one. These bad inputs are now cases of the
  ``clock-skew-bad`` target (below). At the tile level the script ran on tile run 53's tree
  database (slow, placement parasitics) and read 10,978 registers spread over 110.2 ps and 4 of
  2,169 port registers outside 44.4 ps (47.4 ps at ``u_engine/magnitude[14]``, from ``rst_n``).
- On top run 33's placement (the new spine RTL, the SDC of the new limits and the mirrored grid,
  tile views of run 57's tree), the tree step with the trunk as first committed stopped in the
  trim hook with ``EST-0104`` (inconsistent parasitics state) after its first two tap delays.
  The later commits above were not tried on run 33.

Run 33b: the trunk on run 33's placement
----------------------------------------

Run ``33b`` is the tree step and global route from a copy of run 33's ``3_place.odb`` with the
scripts of commit 1c73d74, the tile views of run 57's tree (``abstract_tree``, as
``TOP_FLOW_TREE`` passes them) and 4 threads. Before the tree step the copy was given the
reserved-track obstructions of the same commit (``runs/top_reserved_tracks.rst``); placement was
not run again, so the placement repair changes above (tie cells at their loads, the slew limit on
the design) are not in it.

Cause of EST-0104
~~~~~~~~~~~~~~~~~

On run 33's placement the first two taps that the trim hook meets need less than a buffer's
least delay, so the hook only resizes their own buffers::

  Delay at clktrunk_tap_11_1/A: 13.2 ps asked, 3.7 ps added, BUFx8_ASAP7_75t_L
  Delay at clktrunk_tap_11_0/A: 12.3 ps asked, 10.8 ps added, BUFx8_ASAP7_75t_L
  [ERROR EST-0104] inconsistent parasitics state

A resize after ``estimate_parasitics`` leaves the estimator with nets to update, and the next
``insert_buffer`` refuses to start its incremental update from that state. On run 32's placement
the first tap took a buffer, and after that first insertion resizes no longer left nets behind,
so the same hook ran through. Three short sessions on run 33's placement showed it: a resize
followed by an insertion stops with ``EST-0104``; an insertion, a resize and an insertion run; a
resize, a new estimate and an insertion run. ``ulsc_best_size`` in
``flow/scripts/top_clock_trim.tcl`` now estimates the parasitics again after its last resize,
which costs about 5 s a call.

The tree step then ran through in 7 min 3 s (2.2 GB), 286 s of it in the post-tree hook, which
added 32 delay buffers::

  Clock trunk: 29 nodes, 27 register taps, 8 tile pins
  Register taps: 27, latest 532.0 ps, mean of the registers now 531.0 ps
  Spine registers: 3214, mean arrival 603.4 ps, tile pin target 351.4 ps
  u_tile1/clk arrival 348.3 ps, target 351.4 ps
  u_tile6/clk arrival 355.3 ps, target 351.4 ps

Global route took 16 min 7 s (4.9 GB) with no overflow. Its repair found 384 slew violations and
inserted 699 buffers in 380 nets (``p1``: 20 in 18), since run 33's placement still has the
shared tie nets and was repaired without the tile pins' slew limit.

Results at global route
~~~~~~~~~~~~~~~~~~~~~~~

Timing is read with ``constraints/ulsc_top.func.sdc`` of commit 1c73d74, one corner a session,
global-route parasitics. Clock figures are from ``scripts/clock_skew.tcl`` with
``CLOCK_SKEW_ESTIMATE=global_routing``. Run ``a1`` (run 32's placement, tile views of run 53,
the constraints of before the new limits) is given for the clock figures only. Times in ps, at
SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - a1 (global route)
     - 33b (global route)
   * - spine registers' mean arrival
     - 637.0 / 514.7 / 447.9
     - 616.3 / 497.8 / 433.4
   * - spread of the registers' arrivals
     - 26.8 / 27.3 / 29.4
     - 28.4 / 25.6 / 24.5
   * - tiles' registers less the spine's mean (tile insertion 252.0 / 189.8 / 155.4 in 33b)
     - -13.2 to -6.3 / -10.2 to -6.1 / -9.1 to -6.3
     - -4.8 to 1.5 / -2.5 to 1.2 / -1.4 to 1.3
   * - port registers, furthest from the mean (limit 44.4)
     - 7.1 / 6.2 / 6.8 of 1,072
     - 6.9 / 5.4 / 5.6 of 1,071, none outside
   * - worst clock-pin slew (pins over 60 ps)
     - 30.0 (0) / 27.2 (0) / 26.6 (0)
     - 31.9 (0) / 29.7 (0) / 29.8 (0)
   * - clock cells
     - 770 (190 of them dummy loads)
     - 573: 72 trunk, 32 delay, 469 of the tree builder
   * - hold buffers (tree step + global route)
     - 2,751 + 104
     - 2,808 + 62
   * - flow's own WNS, after the hook's repair and at global route
     - -315.6, -360.6
     - -166.5, -85.9

``clock_skew.tcl`` at SS on ``33b``::

  clock_skew latency registers count 3214 min 599.1 max 627.5 mean 616.3 depth 15 18
  clock_skew latency tiles count 8 min 359.6 max 365.9 mean 363.3 depth 7 7
  clock_skew skew registers spread 28.4
  clock_skew skew tiles_minus_registers insertion 252.0 min -4.8 max 1.5
  clock_skew skew paths setup 307.9
  clock_skew skew paths hold -349.7
  clock_skew slew worst 31.9 at u_egress_merge/gen_pair\[1\].u_station/held_word\[15\]$_SDFFE_PN0N_ over 0 limit 60.0
  clock_skew ports registers 1071 mean_all 578.4 min 572.6 max 585.3 outside 0 limit 44.4
  clock_skew ports worst 6.9 at u_egress_merge/gen_pair\[2\].place_word\[0\]\[84\]$_DFFE_PP_ from eg_data[18]

The path skews compare a tile's clock pin with a spine register, while the tile's view puts its
own insertion delay into every arc, so they are not a skew between registers.

Worst slack by group in func (``33b``, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - core reset's one-period bound (R16), ``rst_n`` to ``u_reset_sync/u_core``
     - +26.2
     - cut
     - +293.6
     - cut
   * - tile scan inputs
     - +258.2
     - +212.2
     - +436.8
     - +107.7
   * - ``dsc_data`` from pair 3's control station to tile 7
     - +3.3
     - +478.8
     - +311.2
     - +291.9
   * - port registers, from the input ports
     - +2.4 (``u_egress_merge/grant_hot[0]``)
     - +71.2
     - +184.2
     - +25.2
   * - port registers, to the output ports
     - +7.6 (``eg_data[14]``)
     - +113.1
     - +185.9
     - +58.1
   * - whole design
     - -86.0, TNS -196.1, 4 endpoints
     - +39.3
     - +184.2
     - +20.0

The four setup misses at SS are the reset and MBIST start inputs of the north pair::

  u_tile1/rst_n (ulsc_tile)             908.6  994.5  -86.0 (VIOLATED)
  u_tile0/rst_n (ulsc_tile)             908.6  991.6  -83.0 (VIOLATED)
  u_tile0/bist_start (ulsc_tile)        995.1 1009.4  -14.3 (VIOLATED)
  u_tile1/bist_start (ulsc_tile)        995.1 1007.9  -12.9 (VIOLATED)

The tile's view asks 302.3 ps of setup at ``rst_n`` and 200.5 ps at ``bist_start``, and the wire
from ``u_reset_dist/pair_rst_n[0]`` to tile 1 takes 320.9 ps through seven buffers and an
inverter. ``p1``
had the same four among its misses. The reset bound passes at both corners (run 32 with the new
limits: +11.6 ps at SS).

Slew and capacitance at SS, every pin held to 320 ps: 3 pins over 320 ps, 5 over 288 ps and 36
over 256 ps (FF: 3, 4 and 36), and no capacitance miss. The three are inputs of the ingress
stations of pairs 1 to 3 on one tie net (1,272.3 ps at
``u_ingress_dist/gen_pair[3].u_station/u_stage/_0825_/A2``), which the tie cells at their loads
remove from a placement made with the current scripts (``p1``).

What stays open after 33b
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top has not been placed again with the current scripts, so run 33's shared tie net and
  its 699 repair buffers at global route stand in ``33b``.
- ``rst_n`` and ``bist_start`` of tiles 0 and 1 miss by up to 86.0 ps at SS.
- The trim overshoots asks smaller than the least change of size: ``clktrunk_tap_0_2`` was asked
  for 3.1 ps and took 8.7 ps. The registers' spread stays near 28 ps.
- No detailed route, no extraction and no sign-off; TT timing was not read.

The bad inputs of ``scripts/clock_skew.tcl``'s newer checks are now in ``tests/cases/clock_skew_bad``
and run by ``make clock-skew-bad``: every tile port but the clock cut from its net
(``clock_skew result FAIL no register on a port path of clk``), the corner ``worst``, a slow tile
view without ``max_clock_tree_path`` and a fast view given as the slow one. Each was seen to fail
with its own line on tile run 57's placement.

Run 34: the trunk with the tile's mean register latency
-------------------------------------------------------

Run 34 is the top placed from its floorplan with the current scripts (reserved-track
obstructions, tie cells at their loads, the flow's 320 ps slew limit) on the routed tile's views
of run 57e, then the tree and global route, 4 threads. The trim now balances each tile pin
against the tile's mean register latency written beside its view (design review R20), 267.5 ps
at SS for run 57e, in place of the view's latest register (``max_clock_tree_path``, 382.8 ps on
the routed tile). The tile views carry the derate shifts at their inputs.

The trim added 27 tap buffers (asks of 8.5 to 114.6 ps, each met within 8 ps, smaller asks
overshooting to the least step of about 10 ps), delayed the registers' four branches by 84.5 ps
(82.2 to 82.6 ps added) so that the spine's mean less the tile's latency reaches the latest tile
pin, and then the tile pins to their target (the tree step's log, placement parasitics, SS)::

  Spine registers: 3214, mean arrival 621.3 ps, tile pin target 353.7 ps
  u_tile0/clk arrival 354.7 ps, target 353.7 ps
  u_tile3/clk arrival 351.9 ps, target 353.7 ps
  u_tile6/clk arrival 361.4 ps, target 353.7 ps

The north and south pairs' pins (tiles 4 to 7) took the least step of about 10 ps where 2 to
5 ps were asked, so they stand 5 to 8 ps late. With the latest register as the reference, as
before, the spine's mean would have been about 100 ps earlier against the tiles' registers.

At global route (the flow's figures, SS, repair with a 20 ps hold margin): setup -24.3 ps at
``u_tile6/rst_n``, 2 endpoints, TNS -48.5 ps; hold +20.0 ps; no overflow. Hold buffers: 2,885
after the tree, 83 at global route. Its detailed route was running at this record.

Runs 34q, 34r and 34s: pair stations on their quarter nodes
------------------------------------------------------------

The design review's finding R21 is that the trunk hangs every register on a tap by its height
alone, so a hop whose ends lie in opposite halves of the die shares only the entry and the root.
The ingress and control stations of pairs 2 and 3 are fenced halfway to the north ports and sit
in the north half, while their tiles are in the south half. The egress station of pair 1 is in
the south half and its tiles in the north. On run 34's own global route the timer gives those
hops 16.3 ps of reconvergence credit at SS, against 39 ps where both ends share a quarter node.

Change
~~~~~~

``flow/scripts/top_clock_trunk.tcl`` takes the registers of the stations listed in
``ULSC_CLOCK_STATIONS`` (``ingress_N`` for the ingress and control station of pair N,
``egress_N`` for its egress station) out of the sixteenths. Each listed station gets a branch
buffer beside the quarter node that clocks its pair's tile pins, a wire repeated every 70 um
along the spine's middle to the station's mean height, and taps of its own at the wire's end.
The wire has no node buffer of its own, so that the far stations are not clocked after the other
registers. ``flow/scripts/top_clock_trim.tcl`` now delays each tap to the latest tap of its kind
(the sixteenths' taps together, each station's taps apart), then delays every branch below a
quarter node, the registers' and the stations', to one mean: the latest tile pin plus the tile's
mean register latency, or the latest branch if that is later. The tile pins follow as before.
An unknown station name stops the trunk (``[ERROR FLW-0943] Unknown pair station ingress_4 in
ULSC_CLOCK_STATIONS``, tried once by hand on run 34's placement).

Runs
~~~~

All three runs are the tree step and global route from a copy of run 34's ``3_place.odb`` and
``3_place.sdc``, with the views of the routed tile run 57e (slow, typical and fast, with their
``.clock`` files) and 4 threads, each in its own work folder. The scripts are those of commit
1a76ee2, with these station settings:

- ``34q``: all eight stations, wire repeated at the trunk's 140 um
- ``34r``: ``ingress_2 egress_0 egress_1``, wire repeated at 140 um
- ``34s``: ``ingress_2 egress_0 egress_1``, wire repeated at 70 um (the commit as it stands)

Each tree step took 6 to 7 min (2.4 GB) and each global route 8 to 9 min (4.9 GB), with no
overflow. Timing was read with ``constraints/ulsc_top.func.sdc``, global-route parasitics and the
tile view of the corner, one corner a session. Clock figures come from ``scripts/clock_skew.tcl``
with ``CLOCK_SKEW_ESTIMATE=global_routing``. Run 34 was read the same way from its own
``5_1_grt.odb``. TT was not read.

In ``34q`` the station of pair 3 sets the registers' mean. Its branch runs 490 um from quarter
0's node back to the station, and the trim delays everything else to it::

  Taps of registers: 14, latest 529.6 ps
  Taps of ingress_3: 2, latest 661.2 ps
  Branches: 12, registers' mean to be 661.0 ps, set by clktrunk_station_ingress_3
  Spine registers: 3214, mean arrival 658.6 ps, tile pin target 391.1 ps

In ``34s`` the three stations' taps come in 20 to 80 ps before the mean that the tile pins set,
so the mean stays where run 34 had it (621.3 ps there)::

  Taps of registers: 23, latest 541.6 ps
  Taps of ingress_2: 2, latest 604.6 ps
  Taps of egress_1: 2, latest 545.2 ps
  Taps of egress_0: 2, latest 603.5 ps
  Branches: 7, registers' mean to be 624.8 ps, set by the latest tile pin
  Spine registers: 3214, mean arrival 624.2 ps, tile pin target 356.7 ps

Results
~~~~~~~

Worst setup slack of each hop at SS in ps, with the reconvergence credit of that path in
parentheses. The north ports are the port registers of the ingress and control ports, the port
queue the egress merge's registers outside the stations.

.. list-table::
   :header-rows: 1

   * - Hop
     - 34
     - 34q
     - 34r
     - 34s
   * - control station 3 to tile 7 ``dsc_data``
     - +0.9 (16.3)
     - +9.0 (39.2)
     - +0.3 (16.3)
     - +2.3 (16.3)
   * - ingress station 3 to tiles 6 and 7
     - +0.5 (16.3)
     - +3.3 (39.2)
     - 0.0 (16.3)
     - -0.5 (16.3)
   * - tiles 6 and 7 to ingress station 3
     - +10.8 (16.3)
     - +7.0 (39.2)
     - +6.1 (16.3)
     - +6.5 (16.3)
   * - north ports to ingress station 3
     - +10.0 (31.5)
     - +32.0 (16.3)
     - +7.8 (31.6)
     - +6.7 (31.6)
   * - ingress station 3 to north ports
     - +2.1 (31.5)
     - +0.8 (16.3)
     - +3.0 (31.6)
     - +2.5 (31.6)
   * - ingress station 2 to tiles 4 and 5
     - +12.4 (16.3)
     - +34.4 (38.9)
     - +20.2 (38.9)
     - +19.8 (38.9)
   * - tiles 4 and 5 to ingress station 2
     - +23.8 (16.3)
     - +35.3 (38.9)
     - +36.3 (38.9)
     - +39.5 (38.9)
   * - control station 2 to tile 4 ``dsc_data``
     - +116.1 (16.3)
     - +138.2 (38.9)
     - +145.5 (38.9)
     - +148.0 (38.9)
   * - north ports to ingress station 2
     - +79.9 (31.5)
     - +94.7 (16.3)
     - +59.3 (16.3)
     - +59.9 (16.3)
   * - tiles 0 and 1 to egress station 0
     - +5.7 (31.5)
     - +6.5 (39.1)
     - +13.4 (39.2)
     - +20.7 (39.2)
   * - egress station 0 to tiles 0 and 1
     - +9.1 (31.5)
     - +0.6 (39.1)
     - +17.9 (39.2)
     - +11.6 (39.2)
   * - egress station 0 to the port queue
     - +5.6 (16.3)
     - +3.8 (16.3)
     - +11.0 (16.3)
     - +2.8 (16.3)
   * - tiles 2 and 3 to egress station 1
     - +8.6 (16.3)
     - +9.9 (39.0)
     - +7.4 (39.1)
     - +0.4 (39.0)
   * - egress station 1 to tiles 2 and 3
     - +30.1 (16.3)
     - +42.9 (39.0)
     - +50.0 (39.1)
     - +57.8 (39.0)
   * - egress station 1 to the port queue
     - +137.0 (31.7)
     - +123.1 (16.3)
     - +127.8 (16.3)
     - +130.5 (16.3)
   * - core reset's one-period bound, ``rst_n``
     - +7.9
     - -0.4
     - +13.8
     - +19.3

The credit moves exactly as the review worked it out: a station hung on its pair's quarter node
gains 22.6 to 22.9 ps on its tile hops and loses 15.2 to 15.4 ps on a port hop that shared a
half before. Egress station 0 gains 7.7 ps on its tile hops and loses nothing, since its hop to the
port queue shares only the root either way. The slacks move less cleanly, because the tile pins
and the data paths are not the same from run to run. The trim's small asks at the tile pins
overshoot (``Delay at clktrunk_tile_u_tile2/A: 4.1 ps asked, 14.4 ps added`` in ``34s``, where
run 34 had up to 10.2 ps added for asks of 2.0 to 4.9 ps), so tiles 2 and 3 are clocked 14.6 ps
later at SS in ``34s`` than in run 34, and egress station 1 is clocked 3.6 ps earlier. Of the
22.7 ps of credit on the tiles' hops into that station about 4.5 ps remain, and the data path
took the rest, so the slack reads +0.4 ps against +8.6 ps.

Pair 3's ingress and control station cannot be helped this way. Its hops to the north ports are
as tight as those to its tiles (+2.1 and +0.5 ps in run 34), so the credit only moves from one to
the other, and in ``34q`` its branch made it the latest sink. The registers' mean rose by 40 ps,
the tiles followed, and the reset bound fell to -0.4 ps. Its worst hop stays near zero in every
run.

Clock figures and totals, SS / FF unless marked (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - 34
     - 34q
     - 34r
     - 34s
   * - spine registers' mean arrival
     - 637.6 / 448.0
     - 677.5 / 477.5
     - 639.3 / 453.1
     - 639.8 / 452.1
   * - spread of the registers' arrivals
     - 23.4 / 27.9
     - 21.8 / 56.7
     - 22.9 / 43.8
     - 22.2 / 40.7
   * - moved stations less the mean at FF (ingress 2, egress 0, egress 1)
     - +3.5, +8.7, +4.3
     - +17.8, +22.8, +11.3 (ingress 3 +32.3)
     - +21.3, +26.4, +16.4
     - +18.6, +24.1, +9.8
   * - tiles' registers less the spine's mean
     - -8.4 to 2.2 / 6.7 to 11.3
     - -11.2 to -4.6 / -5.4 to 0.7
     - -5.1 to 5.1 / 4.0 to 8.5
     - -5.5 to 4.4 / 6.6 to 9.4
   * - port registers, furthest from the mean (limit 44.4)
     - 7.8 / 7.2
     - 9.2 / 17.2
     - 7.2 / 20.5
     - 6.8 / 17.9
   * - worst clock-pin slew at SS (pins over 60 ps)
     - 34.2 (0)
     - 49.3 (0)
     - 32.5 (0)
     - 32.5 (0)
   * - setup WNS / TNS, func, SS
     - -24.3 / -49.9
     - -23.9 / -47.6
     - -19.7 / -41.7
     - -19.5 / -43.8
   * - hold WNS, func, FF
     - +20.0
     - +20.0
     - +17.4
     - +15.0
   * - flow's own WNS / TNS at global route
     - -24.3 / -48.5
     - -23.9 / -68.3
     - -19.7 / -39.2
     - -19.5 / -39.3
   * - hold buffers (tree step + global route)
     - 2,885 + 83
     - 2,654 + 187
     - 2,769 + 139
     - 2,766 + 131
   * - trunk cells and delay buffers
     - 73 and 48
     - 87 and 96
     - 81 and 51
     - 88 and 51
   * - standard cells without taps at global route
     - 25,709
     - 25,678
     - 25,653
     - 25,651

The worst setup path is ``u_tile6/rst_n`` from ``u_reset_dist/pair_rst_n[3]`` in every run; it
has nothing to do with the trunk. The hold figure at FF in ``34s`` is an input port path
(``in_data[43]`` to ``u_ingress_port/u_port/out_data[43]``), whose input delay counts from the
mean arrival, which the late stations move at FF. In run 34 it is a path inside egress station 1.

The trim matches arrivals at SS only. A station's branch carries 170 to 290 um more clock wire
than a register branch, which has more of its delay in buffers (about 85 ps against 25 to 81 ps),
and wire delay shrinks less than cell delay from SS to FF. The three stations therefore sit 10 to 24 ps after
the registers' mean at FF in ``34s``, and the spread of the registers' arrivals at FF grows from
27.9 to 40.7 ps. Repeating the station wires at 70 um instead of 140 um took 2 to 7 ps off that.

What stays open after 34s
~~~~~~~~~~~~~~~~~~~~~~~~~

- The fix as the review states it, every pair's stations on the pair's quarter node (``34q``),
  fails: the reset bound reads -0.4 ps at SS and pair 3's hop to the north ports +0.8 ps. The
  committed setting leaves pair 3's station on its height taps, so R21's own failing case (pair
  3's control station into tile 7, +0.9 ps on run 34) is not improved by the trunk. Moving that
  station's fence north, so that the hop with the larger credit takes the longer wire, would need
  a new placement and was not tried.
- The slack gains on run 34's placement are within the run-to-run change of the tile pins and
  data paths (up to 15 ps), so only the credit figures are exact. The trim's overshoot on small
  tile pin asks, already open after run 33b, is the largest part of that change.
- FF clock matching is worse (spread 40.7 ps against 27.9, port registers 17.9 ps against 7.2),
  though within the port limit. FF hold in func is 15.0 ps against 20.0.
- No detailed route, extraction or sign-off timing; TT not read. The stop for a listed station
  with no registers (``FLW-0944``) was not tried.
