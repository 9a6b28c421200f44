Top placement: scan ports and reset copies
==========================================

Run 20 left two kinds of the top's own paths open at detailed placement: the spine's scan chains
(-372.4 ps) and the merged reset register of ``reset_dist`` (-93.3 ps). Both are fixed in runs 22
to 24, but the tiles' own scan ports now miss instead, by up to -459.3 ps in run 22, because of
where the flow leaves the buffers of wires that cross a tile. The target of -44 ps is not met.

Every run below was made with the top's flow called directly in a private work folder, with the
views of the placed and repaired tile (as in runs 19 to 21), 4 threads unless noted, and read at
the slow corner with ideal clocks, 5% derates, 27 ps of uncertainty and the flow's
placement-based parasitics, from the detailed placement (``3_5_place_dp.odb``). All figures rest
on abstract tile views and are estimates.

Scan ports
----------

All 16 spine scan pins sat at the middle channel's mouth, while each spine chain is stitched
within its own band of flops along the 1 mm spine, so the chains of the two port ends crossed
half the spine::

  u_ctl_parser/u_port/out_data[9]$_SDFFE_PN0P_/QN -> scan_out[7]           -372.4   run 20
  scan_in[0] -> u_egress_merge/gen_pair[0].place_word[0][147]$_DFFE_PP_/SI   -306.0   run 20

The spine's pins are now spread over the five openings of the west edge where a pin reaches the
spine without crossing a tile: the north strip, the three channel mouths and the south strip.
The floorplan settings give each opening its share of the eight chains (1, 2, 2, 1 and 2 from the
north), since the port queues at the two ends hold the most flops. The stitching script then
matches the bands to the chains in order of the pins' height, and runs each chain as a loop that
starts and ends at its pins' height (down the west half of the band, up the east half, down the
west half again). The tile keeps its own ordering. In run 22 the chains are 379 and 380 flops
long, the 96 ring-clock flops lead chain 3 at the middle mouth, and no spine scan path is left
among the failing ones.

The plan and the floorplan check name only the channel mouths for west pins. The end strips are
new openings, so the check of the placed top (``check-floorplan-top``) will report the four pins
there until the plan and the check take them in.

Reset copies
------------

Synthesis merged the spine copy and the four pair copies of ``reset_dist`` into one register,
which then drove every synchronous reset of the spine and the ``rst_n`` of all eight tiles::

  u_reset_dist/pair_rst_n[2]$_DFF_P_/QN -> u_tile6/rst_n                   -93.3   run 20

Each copy now has its own ``always_ff`` with a ``keep`` attribute, which the slang front end puts
on the register and which holds through the flow's synthesis: the synthesized netlist of run 22
has the five registers ``spine_rst_n$_DFF_P_`` and ``pair_rst_n[0..3]$_DFF_P_``, each with
``keep``. The top bench passes all ten runs on the new RTL (``symbol_cycles`` 59,292), and
``signoff run --only lock,design,bench`` passes. The worst reset paths of run 22 are the spine
copy to the ingress port (-30.4 ps) and a pair copy to its tile (-8.0 ps).

Tile scan ports
---------------

The tiles' scan pins did not move, but their wires now miss::

  scan_in[38] -> u_tile1/scan_in[14]                                        -459.3   run 22
    wire4832 (BUFx16f) at x 1.6, y 1066.2 um, 46.6 fF and 59.1 fF on either side

The pin is at the north channel's mouth (y 806.8 um) and the tile pin 125 um north of it on the
spine's edge. Global placement and repair put the wire's buffers on a line that turns at the west
edge, over tile 0, where there are no rows, and legalization moved them to the nearest free
sites, 255 um away at the west end of the north strip. Run 20 placed the same nets within -16 ps
with 2 threads, so which way the buffers turn is left to chance.

Two fixes were tried and undone:

- Run 23 put a buffer at the spine's end of every west opening before the first resizing, at the
  pin's height, so that the wire would run straight along the channel. The buffers left by the
  timing-driven global placement stayed on the old line, repair added more, and the tile inputs
  read -955.9 ps.
- Run 24 moved every cell standing over a tile to the nearest tile edge with rows before
  legalization (518 cells). That edge is often the channel on the far side of the turn, and the
  tile inputs read -1,062.5 ps.

The buffers must be kept off the tiles before global placement.

West repeaters
--------------

The cause is that a wire from a west pin to the spine has no straight path that avoids the
tiles unless it runs along its own opening, while global placement and repair buffer it along its
Steiner tree, which turns over a tile. ``flow/scripts/top_openings.tcl``, called by the
pre-placement hook ahead of the fences, gives every west port except the two clocks three
repeaters (BUFx6f) at the pin's height along its opening: at a third, at two thirds and at the
spine's end (x 68.8, 137.7 and 206.5 um). The repeaters are placed FIRM, which keeps global
placement and the timing-driven buffer removal from moving or removing them, and the three wires
from the pin to the spine's end are dont_touch, so that neither placement nor repair buffers them
again. What lies beyond the last repeater stays within the spine's columns. The release script
frees the repeaters with the fenced cells before the first resizing. The scan stitcher follows a
port's repeaters to the last one, so that a spine chain starts and ends at the spine's end of its
opening. Run 29 placed 885 repeaters on 295 wires::

  West repeaters: 295 wires, 885 repeaters
  Scan stitch: 8 chains, lengths 380 379 379 379 380 379 379 379, 96 flops on ring_clk in chain 3

A first attempt with the repeaters themselves dont_touch stopped the timing-driven global
placement, since the resizer cannot buffer a net with a dont_touch load::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'west_scan_out_129_2/A' is dont_touch.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out[129]

All 885 repeaters and their 885 held wires are still in run 29's globally routed database, 281
of the repeaters resized or swapped to SLVT by the repairs. Legalization now moves no cell further
than 2.6 um (run 22: up to 255 um), and the detailed placement took 58 s instead of 5 minutes 46.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Cells with taps
     - Area with taps (um2)
   * - 20
     - none (2 threads)
     - -372.4
     - -32,128
     - n/a
     - n/a
   * - 22
     - scan pins over five openings, chains by pin height, reset copies kept
     - -459.3
     - -12,065
     - 30,569
     - 3,143.5
   * - 23
     - run 22 with a buffer at each opening before resizing
     - -955.9
     - -40,914
     - 31,023
     - 3,225.4
   * - 24
     - run 22 with cells over the tiles moved to a tile edge (1 thread)
     - -1,062.5
     - -16,714
     - 30,569
     - 3,143.5

Worst setup slack by kind of path (failing endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Paths
     - Run 20
     - Run 22
   * - spine scan ports and chains
     - -372.4 (28)
     - met
   * - reset distribution
     - -93.3 (670)
     - -30.4 (16)
   * - tile scan ports
     - -15.9 (17)
     - -459.3 (63)
   * - MBIST start
     - met
     - -28.3 (4)
   * - control
     - -23.0 (2)
     - met

Run 29 was not read at detailed placement with ideal clocks, since the machine's memory was held
by the tile's detailed route. Its placement is compared with run 22's instead after the tree,
where both carry the tile clock pins of the route record, read with placement parasitics (clock
wires as M5) and the SDC sourced again, before the post-tree repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst endpoint
   * - 28
     - run 22
     - -817.1
     - -76,078
     - 685
     - ``scan_out[130]``
   * - 29
     - west repeaters
     - -353.7
     - -17,592
     - 304
     - ``u_reset_sync/u_core_in_ring/q``

After the tree and its repair, the tile scan inputs of run 29 read -189.0 to -276.0 ps (16
endpoints a tile, placement parasitics). Each wire from the spine's end of its opening to the tile
pin now runs along the spine, and the rest is the tile's own input budget at that pin. They stay
open.

Not checked: hold at placement, the flow's post-placement repair, the floorplan check of the
placed top, and the mutants on the new RTL, whose run had not ended when this record was written.
Run 29's figures at detailed placement with ideal clocks were not read.
