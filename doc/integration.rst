Integration notes
=================

``ulsc_top`` is a hardened block of 449.28 x 1,089.792 um: a spine 40.128 um wide down the
middle, with four pairs of ``ulsc_tile`` beside it. These notes are for the chip team that places
it. The ports, formats and registers are in the interface specification, and the floorplan,
clocking and budgets are derived in the plan. Nothing here is signed off yet. Figures that rest on
the fakeram timing views, which are typical only, are estimates.

Views
-----

``make handoff`` builds the views below into ``build/handoff`` from the final databases of both
levels (the ECO stage's ``6_final.odb`` and ``6_final.gds``) and from sign-off's export of those
databases (its netlists and extracted parasitics). Name the runs on the command line, for example
``make handoff HANDOFF_TILE_RUN='tile run 57' HANDOFF_TOP_RUN='top run 33'``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - Layout
     - ``ulsc_top.gds`` (the tiles merged in), ``ulsc_tile.gds``
     - each level's final GDS
   * - Abstract
     - ``ulsc_top.lef``, ``ulsc_tile.lef``
     - written from each level's final database; obstructions on routing and cut layers inside
       the outline only, so that the tile's LEF is the same at every stage of its build
   * - Timing
     - ``ulsc_top_slow.lib``, ``ulsc_top_typ.lib``, ``ulsc_top_fast.lib``, the same for
       ``ulsc_tile``
     - each written in a session of its own with one corner loaded, with sign-off's
       parasitics of that corner and without port drivers; the top's in func, with the tiles as
       the hand-off's own tile views of the same corner
   * - Netlist
     - ``ulsc_top.v``, ``ulsc_tile.v``
     - sign-off's export, whose net names match its parasitics
   * - Parasitics
     - ``ulsc_top_slow.spef``, ``ulsc_top_typ.spef``, ``ulsc_top_fast.spef``, the same for
       ``ulsc_tile``
     - sign-off's extraction (its SS, TT and FF corners)
   * - Constraints
     - ``constraints/ulsc_top.{func,mbist,shift}.sdc`` with ``ulsc_top.sdc``, the same for
       ``ulsc_tile``
     - the repository's constraints
   * - Tile port budgets
     - ``ulsc_tile.budgets.sdc``, ``tile_budgets.rst``
     - ``make tile-budgets`` on sign-off's export of the final top
   * - Manifest
     - ``MANIFEST.tsv``
     - each file with its level, run, commit, sign-off verdict, source and SHA-256

The target fails, and copies nothing, when an input is missing or when a level's sign-off report
was not run on that level's final database (it compares the SHA-256 of ``6_final.odb`` with the
report's inputs). The commit in the manifest is that of the checkout that builds the hand-off,
with a note of any uncommitted change to the RTL, constraints, flow or scripts, so the hand-off
must be built from the checkout that built the databases.

The mode constraints source ``/opt/signoff/sdc.tcl``, which comes with the sign-off command and
is not part of the hand-off. It places each port delay at the mean clock arrival of the registers
and propagates the clocks, but only once ``::clock_tree_built`` is set to 1. A user who times a
routed level from these files must set it before ``read_sdc``. Read without it, the clocks stay
ideal and every port delay counts from the clock's edge, which in our trial gave top run 34 a WNS
of -11.7 ps at SS instead of sign-off's -53.9 ps. The tile's constraints read the budget fragment
``constraints/ulsc_tile.budgets.sdc``, which ``make tile-budgets`` wrote from routed top run 35 and
which is committed with the run that made it; the hand-off copies it beside them.

The top's own LEF and timing views (``flow/scripts/top_abstract.tcl``) are new in the hand-off
target and have not been built from a signed-off top yet. The top is also timed from its netlist
and parasitics with the tile's views, or flat from the netlists and parasitics of both levels
(``make flat-timing``, ``runs/flat_timing.rst``).

``make handoff`` has not yet completed on a final database. On top run 34 and tile run 57e it
stops at its first check, since the top's sign-off of run 34 had not yet written its report. We ran
its four tile view sessions by hand with the same settings, and timed the top from the views, the
top's netlist and parasitics and the repository's constraints in a fresh OpenROAD session, one
corner at a time (``runs/handoff_trial.rst``). With ``::clock_tree_built`` set, it gave the top's
sign-off figures in func to 0.01 ps:

.. list-table:: Top run 34 from the hand-off's files, func
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - TNS (ps)
     - Setup endpoints below zero
     - Worst hold (ps)
     - Sign-off (WNS, hold)
   * - SS
     - -53.95 (``u_tile7/rst_n``)
     - -145.91
     - 7
     - 38.48
     - -53.9, 38.5
   * - FF
     - 178.42 (met)
     - 0
     - 0
     - 12.04
     - 178.4, 12.0

The views written for the hand-off (from sign-off's export and parasitics of run 57e, with the
constraints that now read the budgets) equal the views that top run 34 was built and signed off
with, to 0.01 ps, in every arc but these, whose cause we have not found:

- the arcs of scan chains 3 and 4 (``scan_in[4]``, ``scan_in[5]``, ``scan_out[3]``,
  ``scan_out[4]``), 8 to 24 ps apart at every corner, and ``scan_en``'s hold check, 6 ps at SS.
  func holds or cuts all of them.
- the clock's minimum tree path, 8.2 ps apart at FF and 6.2 ps at TT.
- the mean register latency beside the views, 265.0 ps at SS and 175.0 ps at FF against 267.5
  and 176.6 ps.

Outline and placement
---------------------

All outlines and origins sit on a 0.192 um grid (three M6 pitches). The tile outline is fixed at
RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place (um)
   * - ``ulsc_top``
     - 449.28 x 1,089.792, origin at its south-west corner
   * - ``ulsc_tile``
     - 204.48 x 253.44
   * - Spine
     - x = 204.48 to 244.608, the whole height
   * - End strips (port registers)
     - 20.16 at the north and south ends
   * - Channels between pairs
     - 11.904

.. list-table:: Tiles
   :header-rows: 1

   * - Instance
     - Pair
     - Origin (x, y)
     - Orientation
   * - ``u_tile0``, ``u_tile1``
     - 0 (north)
     - (0, 816.192), (244.608, 816.192)
     - R0, MY
   * - ``u_tile2``, ``u_tile3``
     - 1
     - (0, 550.848), (244.608, 550.848)
     - R0, MY
   * - ``u_tile4``, ``u_tile5``
     - 2
     - (0, 285.504), (244.608, 285.504)
     - R0, MY
   * - ``u_tile6``, ``u_tile7``
     - 3 (south)
     - (0, 20.16), (244.608, 20.16)
     - R0, MY

The west tile of each pair is placed R0 and the east tile MY, so both face the spine with the
same pins and both keep the same reserved M6 tracks.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - North
     - M5
     - ``in_*``, ``ctl_*``
     - centred on the spine, west to east
   * - South
     - M5
     - ``eg_*``
     - centred on the spine, west to east
   * - West
     - M4
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``, ``test_mode``,
       ``scan_en``, ``mbist_mode``, ``scan_in``, ``scan_out``
     - at the five openings where a pin reaches the spine without crossing a tile, north to
       south

On each edge the pins are ordered by bit number and, within one bit number, by name, so the bits
of each bus stay in order. North and south pins stand at a 0.192 um pitch, and each west opening
takes the widest pitch of up to four M4 tracks that fits.

.. list-table:: West openings
   :header-rows: 1

   * - Opening
     - y range (um)
     - Pins
   * - 0, north strip
     - 1,069.632 to 1,089.792
     - spine chain 0 (``scan_in[0]``, ``scan_out[0]``)
   * - 1, mouth of pairs 0 and 1
     - 804.288 to 816.192
     - spine chains 1 and 2, the chains of tiles 0 to 3 (``scan_*[71:8]``)
   * - 2, middle mouth
     - 538.944 to 550.848
     - clocks, resets, ring, ``test_mode``, ``scan_en``, ``mbist_mode``, spine chains 3 and 4
   * - 3, mouth of pairs 2 and 3
     - 273.6 to 285.504
     - spine chain 5, the chains of tiles 4 to 7 (``scan_*[135:72]``)
   * - 4, south strip
     - 0 to 20.16
     - spine chains 6 and 7

The tile's 240 signal pins are on M4 on its spine edge (east in R0, west in MY), at a 0.192 um
pitch from y = 149.664 down to 103.776 um of the tile. They run north to south in the groups
``din_``, ``dsc_``, ``rng_in_``, ``rng_out_``, ``bist_``, ``mbist_mode``, ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``dout_``, and within a group by bit
number and then by name. ``clk`` is at y = 123.552 um.

Reserved M6 tracks
------------------

Chip buses may cross the tiles east to west on M6, on every third M6 track counted from the top's
M6 track origin: y = 0.016 + 0.192 j um in the top's coordinates. The tile keeps those tracks and
their spacing free. Its LEF blocks M1 to M5 over the whole tile and M6 only in the bands between
reserved tracks, and the flow's floorplan check holds the tile's own M6 shapes off them.

The top routes to M7. After its supply grid, its floorplan closes each reserved track over each
tile with an M6 obstruction as tall as the tile's gap (the 0.032 um track and 0.032 um of spacing
on either side), across the tile's width and clipped at its edges, 1,321 per tile. They are in
the database that the detailed router reads (run 33b), and the flow writes its final database
before it deletes them for the final DEF. The floorplan check fails a top database in which a reserved track over a tile lacks its
obstruction, or in which any M6 wire or via of a signal or supply net over a tile stands on a
reserved track or within its spacing (``make check-floorplan-top`` on the placed top,
``make check-floorplan-final`` on the routed one). A LEF view of the top, which is not yet
written, must leave them out as the final DEF does, since the chip's router would otherwise find
the tracks closed.

Supply
------

The block takes VDD and VSS from bumps on M9. M8 and M9 carry only power, in 1.6 um straps that
alternate VDD and VSS. The M9 straps run north to south every 10 um, with a VDD strap on the
spine's axis (x = 224.544 um in the block), so each rail has a strap every 20 um: VDD at
x = 4.544 + 20 k um (k = 0 to 22) and VSS at x = 14.544 + 20 k um (k = 0 to 21). The M7 straps,
0.544 um wide, alternate VDD and VSS every 4.992 um with a VDD strap on the same axis (VDD at
x = 4.896 + 9.984 k um), and drop onto each tile's one-track M6 straps, one of each rail every
0.768 um.

Each rail has a bump every 40 um in both directions, with a 16 um pad, so a bump column takes
every other M9 strap of its rail. The columns of the two rails are only 10 um apart, so the VSS
rows sit 20 um from the VDD rows and no two pads overlap. Every pad lies inside the block. The
array is the floorplan plan's, and both the top's sign-off and ``make top-ir`` feed the rails at
these bumps, so the chip's bump map must put its bumps here. A map drawn on a 40 um grid of the
chip's own can put a column over straps of the other rail.

.. list-table:: Bumps, block coordinates
   :header-rows: 1

   * - Rail
     - Columns (x)
     - Rows (y)
     - Pad
     - Bumps
   * - VDD
     - 24.544 + 40 k um, k = 0 to 10 (k = 5 on the axis)
     - 14.896 + 40 j um, j = 0 to 26
     - 16 x 16 um
     - 297
   * - VSS
     - 14.544 + 40 k um, k = 0 to 10
     - 34.896 + 40 j um, j = 0 to 26
     - 16 x 16 um
     - 297

The VDD columns mirror about the axis, but the VSS columns cannot. A VSS strap lies an odd
multiple of 10 um from the axis, so the image of a VSS column falls on a VSS strap 20 um from the
nearest column. This is the one asymmetry between the R0 and MY tiles. The outer VSS landings of
the east tiles (x = 439.2 um) lie 24.7 um from the easternmost VSS column, those of the west
tiles 4.7 um from the westmost, and the east tiles read 4.3 to 4.6 mV more VSS drop in the
estimate below. The top's worst figure is set by VDD (12.10 mV), not by this asymmetry.

The tile's view states its supply pins only where an M7 strap of the same rail lands on one of
its M6 straps. Each pin shape is that crossing, 0.544 by 0.032 um, and the rest of every strap
lies under the M6 obstruction of its band. In tile coordinates the landings are:

.. list-table::
   :header-rows: 1

   * - Rail
     - M7 strap centres (u)
     - M6 strap centres (v)
     - Pin shapes
   * - VDD
     - 4.896 + 9.984 k um, k = 0 to 20 (the last one clipped at the tile's edge to 0.176 um)
     - 0.848 + 0.768 j um, 329 straps
     - 6,909
   * - VSS
     - 9.888 + 9.984 k um, k = 0 to 19
     - 0.144 + 0.768 j um, 330 straps
     - 6,600

The mirrored top grid gives the R0 and MY copies the same landings. The view takes them from the
top's floorplan plan, so a change of the top's M7 step or axis needs the tile's views written
again, and ``make supply-symmetry`` must pass on the new top.

The static drop of 3% on each rail is shared between the levels, since their drops add: 1.0%
inside the tile from the M7 landings on its M6 straps, and 2.0% in the top from the bumps to those
landings and the spine's cells. The drop from the chip's supply to the bumps is outside this
share. Each tile draws about 155.5 mW in the sign-off's power estimate from the fakeram views,
49 mW of it in its 16 macros at their stated power (also the MBIST case).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Source
   * - Tile, fed at the M7 landings
     - 1.0%
     - 0.81% VDD, 0.82% VSS (estimate); run 57's grid 1.71% and 1.74% on its tree
     - ``make tile-ir-landings`` on tile run 58's placed database
   * - Tile, fed over the whole M6 straps as sign-off's check feeds it
     - for reference
     - 0.92% (6.41 mV), sign-off of run 50's grid; 0.55% VDD and 0.62% VSS in the same estimate
       as above
     - sign-off of run 50; ``make tile-ir-landings`` on run 58's placement
   * - Top, fed at the bumps, to the landings
     - 2.0%
     - 1.73% VDD (12.10 mV), 1.72% VSS (12.06 mV), each tile at 157.1 mW (estimate)
     - ``make top-ir`` on top run 35's placement
   * - Top, fed over the whole M9 straps
     - for reference
     - 0.84% VDD, 0.92% VSS, sign-off of top run 34 before the bumps; 0.85% and 0.68% in the
       same estimate as above
     - sign-off of top run 34; ``make top-ir TOP_IR_SOURCES=pins`` on top run 35's placement

With the landing view the top's sign-off check and our own analysis draw each tile's current at
the same places, where it enters the tile, and both feed each rail at the bumps (sign-off at
three points on the strap under each pad, our analysis at every M9 node under it). The drop along the M6 straps from the landings now falls in the tile's share, which
the grid of tile run 58 holds in the estimate. Fed at the bumps, the top's drop is about twice
the figure over the whole straps and leaves 1.9 mV of its 14 mV. Sign-off's own check has not yet
read a routed top with the bump sources. The records are ``runs/top_supply_symmetry.rst`` and
``runs/top_ir.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Entry
     - Timing
   * - ``clk``
     - west, middle mouth
     - 888.9 ps (1.125 GHz) in func and mbist, 10 ns in shift. Drive from a buffer no stronger
       than ``BUFx8``
   * - ``ring_clk``
     - west, middle mouth
     - 4 ns (250 MHz), asynchronous to ``clk``. 10 ns in shift, in phase with ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - west, middle mouth
     - asynchronous, active low. No port budget. In every mode each pin is bounded by one core
       period (888.9 ps, without clock latency) to the first stages of its reset synchronizers

``clk`` runs north and south along the spine from the middle mouth. The top's tree is balanced
against each tile's own insertion delay from its timing view, so the spine's registers are
clocked late: their mean arrival was 664 ps after the ``clk`` pin at the slow corner in top run 32
at global route (an estimate). Every external delay below counts from that mean arrival at the
block's registers. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.

Each reset pin reaches only two-flop synchronizers, one into each clock. A core reset clears every
core register of the spine and the tiles, and the tiles take it from a registered copy for each
pair. The behaviour of each reset alone is given in the interface specification, section Clocks
and resets.

At power-up, hold ``rst_n`` and ``ring_rst_n`` low together for at least four cycles of the
slower clock with both clocks running. Later, each reset may be applied alone.

Port budgets
------------

The chip must deliver the block's inputs and take its outputs within these external delays, all
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - func and mbist
     - shift
   * - ``in_*``
     - 400 ps in and out
     - 4 ns
   * - ``ctl_*``
     - 360 ps in and out
     - 4 ns
   * - ``eg_*``
     - 445 ps in and out
     - 4 ns
   * - ``ring_*`` (against ``ring_clk``)
     - 1.6 ns in and out
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - none (asynchronous, one-period bound)
     - none
   * - ``scan_*``, ``test_mode``, ``mbist_mode``
     - none (idle or held)
     - 4 ns at 100 MHz

The reset pins are asynchronous. Each reaches only the first stage of its synchronizers, and the
wire from the pin to that stage is held to one core period (888.9 ps), counted from the mean clock
arrival at the port registers.

Tile port budgets
-----------------

``make tile-budgets`` derives, for every tile port, the input or output delay that the top leaves
it. It reads a top database with the tile views that the top was timed with, in func and in
mbist, at the slow and the fast corner, one session each, and takes the worst over the eight
copies and so over both orientations. Each delay is first measured from the clock's edge at the
tile's ``clk`` pin, without uncertainty, which the tile's own constraints add. The ports that func
and mbist hold static (``scan_en``, ``test_mode``, ``mbist_mode``, ``scan_in``, ``scan_out``) get no
budget.

The tile's constraints count port delays from its reference register, the register nearest its
mean clock arrival. The script therefore converts each delay with the mean register latency that
the views give at that corner, taken 5% late where the register launches an input or captures an
output's hold and 5% early otherwise, and keeps the worst corner. It fails when a port has no timed
path, a corner or mode is missing, a ``-max`` delay from the register lies outside 0 to one period,
or a ``-min`` delay exceeds its ``-max``. ``make tile-budgets-bad`` shows it failing on a top whose
driver of ``u_tile0``'s ``din_valid`` stands 800 um away (6,241.0 ps from the register) and on a
missing corner.

The tile's own budget is 300 ps for every port's ``-max``. Its ``-min`` is 30 ps at every live
input and 0 ps at the outputs and at the scan and static test pins (``scan_in``, ``scan_en``,
``test_mode``, ``mbist_mode``); in shift every ``-min`` is 0 ps. The top must therefore hold each
live tile input steady for 30 ps after the tile's reference register's clock edge (counted as
above). Top run 35 after its ECO stage held them at least 33.3 ps at FF (``rst_n``; ``din_data``
35.1 ps, the table below). The tile's views give each input's own hold requirement, so the top's
flow repairs hold against them and its sign-off checks it.

The script writes ``ulsc_tile.budgets.sdc`` with one line for each port or bus (its worst bit)
whose top delay is tighter than the tile's own budget, and a table. Where the top
leaves more than 300 ps of the cycle, or a ``-min`` later than the tile's own, the tile keeps
its own budget. The fragment of top run 35 after its ECO stage is committed as
``constraints/ulsc_tile.budgets.sdc`` (a generated file, named as such in its header), and
``constraints/ulsc_tile.sdc`` reads it after the 300 ps budgets in every mode but shift, in the
flow, in the ECO stage and in sign-off. ``ULSC_TILE_BUDGETS`` names another fragment to try. A
rebuild of the tile is thus closed against run 35's budgets from synthesis on; a top that leaves
less than they do needs the fragment made again from it.

Run 35's fragment (``make tile-budgets`` on sign-off's export of top run 35 after its ECO stage,
with the routed views of tile run 60, mean register latency 274.25 ps at SS and 180.80 ps at FF)
tightens 23 of the 24 ports and buses; no ``-min`` tightens. From the reference register, inputs get
389.9 ps (``dout_ready``) to 663.0 ps (``din_sym``), with ``din_valid`` at 498.7 ps, ``dsc_valid``
504.2 ps and ``bist_start`` 523.6 ps; outputs 385.2 ps (``bist_done``) to 621.1 ps (``dsc_ready``).
``rst_n`` keeps the tile's own budget. Before its ECO stage, routed tile run 60 read against this
fragment -127.9 ps at ``din_valid``, -42.4 ps at ``dsc_valid`` and -21.7 ps at ``dout_ready`` at SS
(func, sign-off's parasitics, our own session), and every output met.

The table is from top run 35 after its ECO stage, with sign-off's extracted parasitics of that
database and tile run 60's routed views (written before the tile's ECO stage). The four columns
after the direction count from the ``clk`` pin, and the register columns from the reference
register. It is ``tile_budgets.rst`` as ``make tile-budgets`` wrote it.

.. list-table:: Tile port delays from top run 35 after its ECO stage (ps)
   :header-rows: 1

   * - Port
     - Direction
     - SS max
     - SS min
     - FF max
     - FF min
     - Latest copy at SS
     - Register max
     - Register min
     - Tile SDC
   * - ``bist_start``
     - input
     - 811.5
     - 433.4
     - 576.6
     - 282.2
     - u_tile7 (MY)
     - 523.5
     - 110.4
     - -max 523.6
   * - ``din_axc`` (4 bits)
     - input
     - 901.2
     - 378.3
     - 589.7
     - 216.9
     - u_tile6 (R0)
     - 613.2
     - 45.1
     - -max 613.3
   * - ``din_data`` (64 bits)
     - input
     - 948.0
     - 361.3
     - 627.7
     - 206.9
     - u_tile6 (R0)
     - 660.0
     - 35.1
     - -max 660.1
   * - ``din_last``
     - input
     - 906.4
     - 390.9
     - 591.3
     - 225.1
     - u_tile6 (R0)
     - 618.4
     - 53.3
     - -max 618.5
   * - ``din_sf`` (4 bits)
     - input
     - 945.6
     - 389.4
     - 612.4
     - 221.7
     - u_tile6 (R0)
     - 657.6
     - 49.9
     - -max 657.7
   * - ``din_sym`` (4 bits)
     - input
     - 950.9
     - 375.9
     - 623.2
     - 216.8
     - u_tile6 (R0)
     - 662.9
     - 45.0
     - -max 663.0
   * - ``din_valid``
     - input
     - 786.6
     - 384.9
     - 573.1
     - 222.2
     - u_tile6 (R0)
     - 498.6
     - 50.4
     - -max 498.7
   * - ``dout_ready``
     - input
     - 677.8
     - 360.3
     - 479.3
     - 211.9
     - u_tile0 (R0)
     - 389.8
     - 40.1
     - -max 389.9
   * - ``dsc_data`` (32 bits)
     - input
     - 893.2
     - 349.9
     - 592.2
     - 207.7
     - u_tile6 (R0)
     - 605.2
     - 35.9
     - -max 605.3
   * - ``dsc_first``
     - input
     - 903.1
     - 357.7
     - 602.5
     - 212.5
     - u_tile6 (R0)
     - 615.1
     - 40.7
     - -max 615.2
   * - ``dsc_last``
     - input
     - 896.8
     - 353.1
     - 598.4
     - 209.0
     - u_tile6 (R0)
     - 608.8
     - 37.2
     - -max 608.9
   * - ``dsc_valid``
     - input
     - 792.1
     - 370.0
     - 553.3
     - 216.1
     - u_tile7 (MY)
     - 504.1
     - 44.3
     - -max 504.2
   * - ``rng_in_data`` (8 bits)
     - input
     - 810.6
     - 429.7
     - 526.7
     - 256.4
     - u_tile4 (R0)
     - 522.6
     - 84.6
     - -max 522.7
   * - ``rng_in_frame``
     - input
     - 764.6
     - 434.6
     - 488.7
     - 259.3
     - u_tile4 (R0)
     - 476.6
     - 87.5
     - -max 476.7
   * - ``rst_n``
     - input
     - 439.4
     - 347.4
     - 249.9
     - 205.1
     - u_tile6 (R0)
     - 151.4
     - 33.3
     - own
   * - ``bist_done``
     - output
     - 124.6
     - -224.6
     - 91.7
     - -145.4
     - u_tile6 (R0)
     - 385.1
     - 44.4
     - -max 385.2
   * - ``din_ready``
     - output
     - 338.1
     - -157.0
     - 251.9
     - -91.4
     - u_tile7 (MY)
     - 598.6
     - 98.4
     - -max 598.7
   * - ``dout_data`` (64 bits)
     - output
     - 308.3
     - -220.9
     - 178.0
     - -141.9
     - u_tile0 (R0)
     - 568.8
     - 47.9
     - -max 568.9
   * - ``dout_first``
     - output
     - 357.7
     - -199.3
     - 216.0
     - -119.1
     - u_tile1 (MY)
     - 618.2
     - 70.7
     - -max 618.3
   * - ``dout_last``
     - output
     - 225.1
     - -203.9
     - 136.0
     - -128.9
     - u_tile1 (MY)
     - 485.6
     - 60.9
     - -max 485.7
   * - ``dout_valid``
     - output
     - 240.3
     - -203.2
     - 163.1
     - -122.0
     - u_tile1 (MY)
     - 500.8
     - 67.8
     - -max 500.9
   * - ``dsc_ready``
     - output
     - 360.5
     - -185.2
     - 227.0
     - -110.6
     - u_tile5 (MY)
     - 621.0
     - 79.2
     - -max 621.1
   * - ``rng_out_data`` (8 bits)
     - output
     - 216.2
     - -231.8
     - 140.3
     - -150.1
     - u_tile3 (MY)
     - 476.7
     - 39.7
     - -max 476.8
   * - ``rng_out_frame``
     - output
     - 163.6
     - -216.6
     - 101.0
     - -142.8
     - u_tile3 (MY)
     - 424.1
     - 47.0
     - -max 424.2

With top run 34, the top before run 35's station and reset changes, every port's ``-max``
tightened. From the register, inputs got 360 to 622 ps against the 300 ps
assumed (``din_data`` 622.0 ps, the ``dsc_`` buses about 600 ps, ``rst_n`` 368.7 ps), so
``din_data`` has 240 ps of the cycle after uncertainty instead of 562 ps. Outputs got 377 to 668 ps
(``dsc_ready`` 667.5 ps, ``din_ready`` 658.4 ps, ``dout_data`` 600.9 ps). No ``-min`` tightens:
every port's earliest delay lies 31 to 125 ps after the register's edge, so the 0 ps hold budget
stays. The worst copies are mostly the south pair (``u_tile6``, ``u_tile7``) for ingress and control,
and pair 0 for egress.

From the ``clk`` pin, top run 34 gives ``din_data`` up to 902.8 ps at SS, more than a period. The
tile's registers are clocked 265 to 268 ps after that pin, so the data still arrives 622 ps after
their edge. The script used to hold the delay from the pin to one period, and failed on that run.

We timed the routed tile (sign-off's export of run 57e and its SS and FF parasitics, clock
propagated, func) with the constraints before and after the fragment, in an OpenROAD session of
our own. Before, it read the sign-off's figures exactly (-22.7 ps setup at SS, 8.2 ps hold). After,
the worst slack from or to each port class at SS is:

.. list-table:: Routed tile run 57e against the budgets of top run 34, func at SS (ps)
   :header-rows: 1

   * - Ports
     - Setup, 300 ps budgets
     - Setup, top's budgets
     - Top sign-off at the tile pin
   * - ``rst_n``
     - -0.9
     - -69.6
     - -53.9 (``u_tile7``)
   * - ``dsc_valid``
     - 172.2
     - -61.3
     - -34.1 (``u_tile5``)
   * - ``dsc_data``
     - 259.8
     - -39.3
     - -1.0 (``u_tile7``, bit 8)
   * - ``dsc_first``
     - 272.2
     - -28.2
     - -1.9 (``u_tile7``)
   * - ``din_valid``
     - 174.0
     - -26.2
     - -0.3 (``u_tile6``)
   * - ``din_data``
     - 312.3
     - -9.7
     - met
   * - ``dout_ready``
     - 55.3
     - -4.6
     - met
   * - every output
     - 304.0 or more
     - 35.7 or more (``din_ready``)
     - met

At SS the tile then reads -69.6 ps WNS and -17,203.7 ps TNS, against -22.7 ps and -116.7 ps with
its own budgets. Hold is unchanged (8.2 ps at SS, 5.2 ps at FF), and at FF every port path meets
setup with 94 ps or more. The tile alone is 16 to 38 ps more pessimistic than the top's sign-off at
the same pins. Part of that is known: a bus takes its worst bit and a port its worst copy, and the
tile's own ``clk`` driver arrives 3 ps later at the reference register than at the capture
register. On ``rst_n``, a single port whose worst copy is the one that the top reports, about 12 ps
remains unexplained.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops a chain
   * - Spine, 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 379 or 380 (run 30)
   * - Tile ``k``, 16 each
     - ``scan_in[8 + 16k + 15 : 8 + 16k]`` and the same ``scan_out`` bits
     - 692

In shift, hold ``scan_en`` and ``test_mode`` high and ``mbist_mode`` low, and drive ``clk`` and
``ring_clk`` in phase from one 100 MHz source: spine chain 4 carries the 96 ``ring_clk`` flops first and passes to the
``clk`` flops through the lockup latch ``scan_lockup_4``. The clock gates open on ``scan_en``. A
shift of 692 cycles loads every chain. Every scan flop is an SDFH, whose ``QN`` inverts, so
whether a chain returns its data true or inverted depends on its length and on the inverters that
repair put in it. ``make scan-shift-tile`` and ``make scan-shift-top`` trace each chain's length
and parity from the final netlists and shift a stream through every chain
(``runs/scan_shift.rst``); a tester must take the lengths and parities from that trace. The
last full run passed all 136 chains of run 30's top with run 50's tile. Capture is not simulated
and no ATPG has been run.

MBIST
~~~~~

March C- runs on all 128 macros at once, over the chip register ring:

1. Hold ``rst_n`` low, raise ``mbist_mode`` and release ``rst_n``. From the fourth ``clk`` cycle
   the core ports accept nothing.
2. Write 1 to ``MBIST_CTRL`` (node 0, 0x004). It is answered ``BUSY`` while ``mbist_mode`` is
   low.
3. Read ``MBIST_STATUS`` (node 0, 0x008) until bit 1 (done) is set.
4. Read ``MBIST_CYCLES`` (node 0, 0x00C), and ``MBIST_PASS`` (0x040) of each tile (nodes 1 to
   8): bit ``m`` set means macro ``m`` passed, and bit 16 is the tile's done.
5. For each macro whose pass bit is clear, read ``MBIST_FAIL_ADDR`` (0x080 + 4m): bit 8 is failed
   and [7:0] the first failing address.
6. Hold ``rst_n`` low, lower ``mbist_mode``, release ``rst_n`` and load the twiddle tables again,
   since MBIST destroys every macro's contents.

Macros are numbered 0 to 11 for the data banks, 12 and 13 for the weight banks and 14 and 15
for the lane tables. The run takes 2,566 ``clk`` cycles in the bench's ``mbist`` run against
12,000 allowed (``runs/mbist_results.rst``), with the bench's own macro models.

Rules for the user
------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
   * - Reset width
     - Hold each reset low for at least four cycles of its own clock, with that clock running. At
       power-up, hold both low together for four cycles of the slower clock
   * - Start-up
     - Set each tile's ``CARRIER`` and load the twiddle tables (broadcast ``TABLE_ADDR`` and 256
       ``TABLE_DATA`` writes) before traffic, after power-up and after MBIST
   * - Ring
     - Send the next request only after the response to the last one
   * - Bursts
     - Send the bursts of a symbol period in radio order (AxC 0 to 47). Every AxC of a tile must
       carry the same subframe and symbol in one symbol period (common frame timing)
   * - Message order
     - For each AxC symbol, send its section descriptors with the final one last, within the
       deadline below, and at most 69 symbols ahead
   * - Weights
     - Write weights only into the bank that is not current, then swap to it
   * - Swap lead time
     - Send a swap within the deadline below, counted from the burst of the first job it is to
       apply to, and at most 69 symbols ahead of the symbol it names
   * - ``mbist_mode``
     - Change it only while ``rst_n`` is low
   * - Shift
     - ``clk`` and ``ring_clk`` in phase from one source, ``scan_en`` and ``test_mode`` high

A job's descriptors must reach the tile before its FFT ends, and a swap before the job's first
inverse transform, which comes later. The FFT ends 6,283 cycles after the engine takes the job at 20
MHz and two lanes (engine notes, "Cycle budget"), but that start is not seen at the ports. The
engine takes a job at the earliest just after the last beat of its burst, and later while it is
busy, so the deadline is counted from that beat. A descriptor or swap whose last word is accepted on
the control port (``dsc_`` at the tile) no more than the cycles below after the ``clk`` edge that
takes the burst's last beat is in time. The figures were measured for descriptors on the design at
the tile's ports, one job with no other traffic (``make -C tb/unit/tile deadline``, which fails if
a figure changes). At two lanes the top's ports gave the same figures. Three lanes have not been
measured.

.. list-table:: Deadline after the burst's last beat
   :header-rows: 1

   * - LANES
     - Carrier
     - Deadline (``clk`` cycles)
   * - 2
     - 20 MHz
     - 6,286
   * - 2
     - 15 MHz
     - 4,749
   * - 1
     - 20 MHz
     - 12,429
   * - 1
     - 15 MHz
     - 9,356

Open items
----------

- Neither level is signed off, and no layout of the current RTL (commit ad6806d) has finished.
  The last finished layouts, tile run 60e1 and top run 35e, carry the RTL of commit 88d2a9c,
  before the five functional mends of commit 7258ddf, and their netlists and views still have
  those faults. Tile run 67 is routed on the current RTL and its ECO stage was routing when this
  was written; top run 41 is at global route (runs/tile_run67.rst). Neither has views, a
  sign-off run or flat timing. The figures below that name runs 60e1 and 35e are of the older
  RTL: tile run 60e1, closed against the budgets of routed top run 35, passes every sign-off
  check but slack (setup -29.6 ps at SS in mbist, ``bist_start`` into the MBIST collector, and
  -14.8 ps in func; hold met everywhere); top run 35e, on run 60e1's views, misses setup by 11.3
  ps at SS at ``u_tile6/din_valid`` and meets hold everywhere, and its routing check went
  unjudged (its rule step was killed for memory).
- The tile's live inputs are timed against a -min budget of 30 ps at the reference register from
  commit ad6806d on (0 ps before), which widens the ingress data inputs' window of about 16 ps
  between setup at SS and hold at FF (runs/tile_run66.rst, runs/tile_run67.rst). The top
  delivered at least 33.3 ps in run 35; no top has been routed and signed off against a tile
  built with this budget.
- The core reset's one-period bound passes in sign-off on top runs 35 and 35e at every corner
  (+87.3 ps at SS on run 35).
- Flat timing of runs 60e1 and 35e: func and mbist miss setup by 15.8 ps at SS inside the tiles
  (tile 6's ingress ``beat_last``, the lane multipliers) and meet hold at SS and FF. In context the
  ``bist_start`` paths meet: the tile's budget for them is the worst over the eight copies. Flat,
  15 pins at the tile boundary exceed the 320 ps slew limit at SS (up to 368.7 ps at pair 2's
  egress station behind a tile output, and tile hold buffers behind tile inputs up to 342.0 ps),
  which neither level's sign-off sees, since each takes the other side from a view or a driving
  cell (``runs/flat_timing.rst``).
- The tile's timing views are written without the derates, which ``write_timing_model`` leaves
  out; the top derates the views' delay arcs itself, and each input's setup and hold checks take
  what the derates cost that input's worst path in the tile alone (run 60e1: up to 136.1 ps of
  setup at SS on a static pin).
- The top's LEF and Liberty are written by ``make handoff`` (``flow/scripts/top_abstract.tcl``),
  which has not been run on the final databases yet.
- The top's database keeps the tile LEF of its build (run 60's tree view, with implant-layer
  obstructions); its routing and cut layers equal the final tile LEF's. From an empty build every
  stage writes the same LEF.
