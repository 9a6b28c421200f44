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
     - ``ulsc_tile.lef``
     - written from the final tile
   * - Timing
     - ``ulsc_tile_slow.lib``, ``ulsc_tile_typ.lib``, ``ulsc_tile_fast.lib``
     - each written in a session of its own with one corner loaded, with sign-off's
       parasitics of that corner and without port drivers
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
places each port delay at the mean clock arrival of the registers. The top has no abstract or
timing view of its own. It is timed flat from the netlists and parasitics of both levels
(``make flat-timing``, ``runs/flat_timing.rst``).

No final database of the current RTL exists yet, so no hand-off has been built. The target was
run on stand-in copies: databases at global route, with parasitics estimated from the global
routes in place of sign-off's.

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

The block takes VDD and VSS from bumps on M9, each rail on a 40 um pitch over the whole block,
with 16 um pads. M8 and M9 carry only power, a 1.6 um strap of each rail every 20 um, so that
every bump lands on a strap. The M7 straps, 0.544 um wide, alternate VDD and VSS every 4.992 um
about the spine's axis and drop onto each tile's one-track M6 straps, one of each rail every
0.768 um.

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
   * - Top, to the landings
     - 2.0%
     - not yet run; expected at or below 0.78% VDD and 1.00% VSS, the figures with the current
       spread along the whole straps on the same grid (estimate)
     - ``make top-ir`` with the landing view on the trial placement of the mirrored grid

With the landing view the top's sign-off check and our own analysis draw each tile's current at
the same places, where it enters the tile, so they use the same model. The drop along the M6 straps from the
landings now falls in the tile's share, which the grid of tile run 58 holds in the estimate. The record of the decision is in
``runs/top_supply_symmetry.rst``.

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
copies and so over both orientations. Each delay counts from the clock's edge at the tile's
``clk`` pin, without uncertainty, which the tile's own constraints add. The script writes a tile
SDC fragment of ``set_input_delay`` and ``set_output_delay`` for each port and the table below,
and fails when a port has no timed path, a corner or mode is missing, a ``-max`` delay lies
outside 0 to one period, or a ``-min`` delay exceeds its ``-max``. The ports that func and mbist
hold static (``scan_en``, ``test_mode``, ``mbist_mode``, ``scan_in``, ``scan_out``) get no
budget. ``make tile-budgets-bad`` shows it failing on a top whose driver of ``u_tile0``'s
``din_valid`` stands 800 um away, and on a missing corner.

The table is from top run 32 at global route, with tile views written from run 53 after its tree
and parasitics estimated from the global routes. It is an estimate until a routed top exists.
func and mbist gave the same delays. Times are in ps from the clock's edge at the tile's ``clk``
pin. A ``-min`` output delay below zero means that the spine's register takes the data that late
after the edge.

.. list-table:: Tile port delays, top run 32 at global route (ps)
   :header-rows: 1

   * - Port
     - Direction
     - SS max
     - SS min
     - FF max
     - FF min
     - Latest copy at SS
   * - ``bist_start``
     - input
     - 696.8
     - 460.6
     - 513.0
     - 325.7
     - u_tile7 (MY)
   * - ``din_axc`` (4 bits)
     - input
     - 783.3
     - 306.8
     - 525.8
     - 187.5
     - u_tile7 (MY)
   * - ``din_data`` (64 bits)
     - input
     - 828.7
     - 323.2
     - 612.8
     - 195.3
     - u_tile7 (MY)
   * - ``din_last``
     - input
     - 740.0
     - 337.2
     - 486.6
     - 220.2
     - u_tile7 (MY)
   * - ``din_sf`` (4 bits)
     - input
     - 748.0
     - 311.3
     - 504.1
     - 197.9
     - u_tile7 (MY)
   * - ``din_sym`` (4 bits)
     - input
     - 829.4
     - 310.2
     - 630.7
     - 196.5
     - u_tile4 (R0)
   * - ``din_valid``
     - input
     - 751.0
     - 332.2
     - 488.4
     - 211.4
     - u_tile7 (MY)
   * - ``dout_ready``
     - input
     - 618.6
     - 261.9
     - 431.1
     - 166.2
     - u_tile0 (R0)
   * - ``dsc_data`` (32 bits)
     - input
     - 804.4
     - 325.8
     - 543.8
     - 212.1
     - u_tile7 (MY)
   * - ``dsc_first``
     - input
     - 777.0
     - 349.0
     - 525.4
     - 228.0
     - u_tile7 (MY)
   * - ``dsc_last``
     - input
     - 790.5
     - 369.9
     - 530.7
     - 243.1
     - u_tile7 (MY)
   * - ``dsc_valid``
     - input
     - 783.7
     - 346.0
     - 535.8
     - 226.1
     - u_tile4 (R0)
   * - ``rng_in_data`` (8 bits)
     - input
     - 805.4
     - 355.2
     - 537.6
     - 209.1
     - u_tile2 (R0)
   * - ``rng_in_frame``
     - input
     - 758.0
     - 356.4
     - 502.3
     - 209.3
     - u_tile2 (R0)
   * - ``rst_n``
     - input
     - 565.3
     - 437.8
     - 400.9
     - 294.2
     - u_tile1 (MY)
   * - ``bist_done``
     - output
     - 202.6
     - -258.5
     - 117.5
     - -195.3
     - u_tile7 (MY)
   * - ``din_ready``
     - output
     - 426.6
     - -142.1
     - 307.8
     - -110.3
     - u_tile7 (MY)
   * - ``dout_data`` (64 bits)
     - output
     - 315.0
     - -201.6
     - 200.5
     - -167.9
     - u_tile0 (R0)
   * - ``dout_first``
     - output
     - 371.3
     - -181.6
     - 222.2
     - -158.5
     - u_tile0 (R0)
   * - ``dout_last``
     - output
     - 312.7
     - -195.6
     - 191.6
     - -160.5
     - u_tile1 (MY)
   * - ``dout_valid``
     - output
     - 322.0
     - -208.1
     - 199.9
     - -166.0
     - u_tile1 (MY)
   * - ``dsc_ready``
     - output
     - 377.1
     - -163.1
     - 274.2
     - -125.9
     - u_tile7 (MY)
   * - ``rng_out_data`` (8 bits)
     - output
     - 320.2
     - -225.3
     - 238.1
     - -163.9
     - u_tile1 (MY)
   * - ``rng_out_frame``
     - output
     - 299.5
     - -219.0
     - 221.0
     - -159.0
     - u_tile1 (MY)

The tile's own constraints give every port 300 ps from the mean clock arrival at its registers,
which in the tile's slow view lies between 169 and 268 ps after the ``clk`` pin, so about 470 to
570 ps from the pin for an input. At global route the top leaves the tile less than that on most
inputs (up to 829 ps on ``din_sym`` and ``din_data``, mostly at the end pairs), and on every
output once an output delay is counted from the mean arrival (its delay from the pin plus the
tile's insertion). The top still meets these pins at global route, since the tile's port
registers stand at its pins. The tile's constraints do not read the fragment yet.

We read the fragment into run 53's tile after its tree (placement parasitics, clock propagated,
slow corner, no uncertainty) and took the worst slack from or to eleven ports. Without derates
each equals the period less the port's delay and the view's setup time to 0.1 ps, so the
fragment puts each pin where the top sees it. With the constraints' 5% derates the tile alone
reads 16 to 32 ps less setup slack and 15 to 20 ps less hold slack on those paths than the view
gives the top, since the timing view is written without the derates.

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
     - Send the bursts of a symbol period in radio order (AxC 0 to 47)
   * - Message order
     - For each AxC symbol, send its section descriptors with the final one last, so that they
       reach the tile before the job's FFT ends (6,283 cycles after the job starts), and at most
       69 symbols ahead
   * - Weights
     - Write weights only into the bank that is not current, then swap to it
   * - Swap lead time
     - A swap must reach the tile before the first inverse transform of the first job it is to
       apply to, which starts after that job's FFT, and at most 69 symbols ahead of the symbol it
       names
   * - ``mbist_mode``
     - Change it only while ``rst_n`` is low
   * - Shift
     - ``clk`` and ``ring_clk`` in phase from one source, ``scan_en`` and ``test_mode`` high

Open items
----------

- Neither level is signed off, and no routed tile of the current RTL exists; the figures above
  come from run 50 (tile), run 30 (top) and top run 32 at global route.
- The core reset's one-period bound missed by 253.4 ps at the top's sign-off of run 30 (-380.4 ps
  flat), under a port budget that the limits no longer give the resets (design review R16). With
  the constraints of the new limits it reads +11.6 ps on top run 32 at global route; no routed
  top has been timed with them.
- Flat, the tiles' scan inputs miss by up to 267.5 ps in func with the top's current port delays,
  and hold misses by up to 74 ps at the egress stations (``runs/flat_timing.rst``).
- At global route the top leaves the tiles less of the cycle than the tile's constraints assume
  (Tile port budgets); the tile is not yet constrained from the derived budgets.
- The tile's timing views leave out the 5% derates, so the top reads the paths at the tile's
  ports 16 to 32 ps (setup) and 15 to 20 ps (hold) better than the tile alone does; flat timing
  has no such gap.
- The reserved-track obstructions were taken to global route on run 33's placement (run 33b),
  not yet through a detailed route, and no routed top has been checked for wires on the
  reserved tracks.
- No LEF or Liberty view of ``ulsc_top`` is written, and the top has no DRC result.
- The top's static drop in sign-off's check stands at 8.05% (a fault of the check's model, with
  the project's own analysis at 1.00%).
