First sign-off pass of the routed tile and the routed top (run 50 and run 30)
============================================================================

This record covers the step from the routed databases of run 50 (tile) and run 30 (top) to
their ECO stages and the first sign-off runs. Machine: 15 cores, 47 GB. Thread counts are given
with each step; figures name the step that gave them.

Top detailed route (run 30)
---------------------------

The top's detailed route ran from its global route (no repair after it) on 8 threads, with the
views of the routed tile of run 50, alone on the machine for its first round:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Wall time
     - Memory at its end
   * - 0
     - 5,886
     - 23 min
     - 23.4 GB (peak 24.9)
   * - 1
     - 719
     - 30 min
     - 23.4 GB
   * - 2
     - 444
     - 5 min
     - 23.3 GB
   * - 3
     - 4
     - 2 min
     - 23.2 GB
   * - 4
     - 0
     - under 1 min
     - 23.2 GB

The route took 64 minutes with a peak of 25.8 GB, and left no violation. Fill, extraction and
the final database followed. The flow's final report then stopped at its drop analysis on VSS
(``PSM-0069``): VDD was connected and dropped 7.99 mV at worst (1.27%, flow's own analysis,
sources on every top strap), while the VSS rail along the die's south edge (y = -0.009 to
0.009 um, the whole width) and its 420 fill cells, taps and end caps had no supply, the same
fault as the tile's (``runs/tile_supply_grid.rst``). The top's floorplan now drops that row too
(``south_row.tcl``), and the ECO stage mends run 30 in the same way (``ULSC_ECO_POWER = 1``).

Sign-off's first reading of the top's netlist found two faults of naming in the repeaters along
the west openings (``top_openings.tcl``), both from run 30's floorplan on and both mended by the
ECO stage's name repair (735 nets renamed in run 30):

- Verilog keeps nets and instances in one name space, and each repeater's output net had the
  repeater's own name (``west_ring_out_data_0_0``), so that sign-off's Yosys could not read the
  exported netlist (``Failed to detect width for identifier``). These nets now take the suffix
  ``_out``.
- At an output port the hook moved the port to the end of the repeater chain but left the core's
  net with the port's name (``ring_out_data[0]``). The written Verilog then reads that net as the
  port itself: sign-off's structure check found 137 loops through the repeaters and 137 ports with
  fighting drivers, and its equivalence check 9 outputs and 3 ring registers unlike the synthesised
  netlist. The core's net is now named ``core_`` and the port's name. The database's connectivity
  was right throughout; only the written netlist was wrong, so every earlier gate-level use of the
  top's netlist with west output ports (the placed top's scan shift among them) read those ports
  through a loop.

The top's grid after the repair: the flow's final report found both nets connected and a worst
static drop of 7.99 mV on VDD (1.27%) and 8.78 mV on VSS (1.39%), with its own sources on every
top strap, not the bumps.

Tile ECO with timing repair (run 50), stopped
---------------------------------------------

The tile's ECO stage ran on run 50's routed database with sign-off's extracted parasitics (``SS``
and ``FF`` of the sign-off run below), on 8 threads. Its repair, before routing, from its own
log (``ECO`` lines; slow corner setup, hold at both corners):

.. list-table::
   :header-rows: 1

   * - Step
     - Slow WNS (ps)
     - Slow TNS (ps)
     - Worst hold, slow / fast (ps)
   * - read
     - -65.69
     - -6,813.5
     - -18.70 / -15.06
   * - 13 port buffers, ``repair_design`` (25 slew misses, 16 buffers)
     - -65.69
     - -6,813.4
     - -18.70 / -15.06
   * - setup repair without buffering (879 resized or swapped), hold repair to 20 ps (2,261
       buffers for 1,792 endpoints under the margin)
     - -16.92
     - -32.8
     - +27.32 / +3.68

Detailed placement moved 78 earlier cells and the stage destroyed the wires of 4,453 of the 6,762
touched nets. The detailed route then took 55 minutes for round 0 (6,634 violations) and 33 for
round 1 (909), holding 37 to 43.5 GB on 8 threads: it runs every round over the whole tile,
not only near the changes. In round 2 the router stopped on a pin without an access point
(``DRT-1231`` at ``u_engine/u_butterfly/base_real_2[11]$_DFF_P_/D``); the stage destroyed that
net's wires and started the route again from round 0. That second route was stopped after a few
minutes, since it would have ended after the landing of this pass and the tile's sign-off needs
the database first. The tile is therefore signed off below on run 50 after its power repair only,
with its routed timing unchanged, and the timing ECO is open. What the stopped route showed:

- An ECO route of the tile costs as much time and memory as a full detailed route. The stage
  needs a route bounded to the changed nets' regions before it can close timing in a session.
- Setup repair without buffering reached -16.9 ps, so the last setup misses need either the
  flow's repair after global routing or RTL or placement changes in the multiplier lanes.

Tile sign-off, whole run (run 50 after its grid repair)
-------------------------------------------------------

``signoff run signoff/ulsc_tile.toml -j 10`` on the ECO variant's database and GDS, all checks,
in the func, mbist and shift modes. What failed, with the figures of the run:

- ``slack``: setup -65.7 ps at SS in func and mbist (344 of 23,402 endpoints, a twiddle
  coefficient register to a multiplier lane's partial product); shift meets setup. Hold -18.7 ps
  (SS), -15.4 ps (TT), -16.1 ps (FF) in every mode, 43 to 92 endpoints, on scan inputs of the
  descriptor store and the packer and at ``scan_in``.
- ``electrical``: 94 pins over the 320 ps slew limit at SS (worst 461 ps at a butterfly
  register), 59 at TT and 53 at FF; 13 ``scan_out`` ports without a port buffer, which the flow's
  setup repair had removed (now kept by the stitch, and added by the ECO stage).
- ``gatesim``: the mbist run on the synthesised and the final netlist, since the bench's fault
  injection did not find the macro models under the flattened, escaped names of a netlist. The
  bench now compares paths with '/' read as '.', and the RTL mbist run passes with that change; the
  gate-level runs were not repeated.
- ``rtl``: 1,173 of 10,902 registers' next states and 1,244 of 1,264 macro inputs differ from the
  RTL, with 1,015 RTL registers and 609 netlist registers left without a partner
  (``u_ring.counter`` and ``u_engine.location`` among them). The
  synthesised netlist passed every bench run but mbist in the gate simulation, and the final
  netlist equals it (``equiv``), so the differences are taken to come from unpaired registers;
  this was not proved, and the points are in sign-off's ``rtl/points.txt``.
- ``routing``: the router's 12 M4 spacing violations at the ``fakeram_256x64`` pins
  (``routing/violations.txt``).
- ``record``: ``runs/signoff.csv`` has no row for the tile, since this run was not started with
  ``--record``.
- ``size``: open, as before (92,726 cells against 81,000).

The verdict was ``SIGNOFF FAIL``: 21 checks passed; gatesim, rtl, routing, slack, electrical and
record failed; size is open; frozen, antenna, rebuilt, levels, goals and faults do not apply. The
run took 75 minutes on 10 jobs. Its figures: 139,360 bench cycles, 59,292 symbol cycles, 2,566
MBIST cycles, 100,400 synthesised cells, die 51,830 um2, cell area 14,702 um2, wire 735,790 um,
155.5 mW at the workload (power with the fakeram views' typical figures, an estimate).

Passed: lock, design, bench (13 items, 105 s of runs), coverage, mutants, placement, structure
(with ``test_mode`` listed as unread), grid, equiv, lvs (metal and vias traced to every pin,
macros as black boxes), crossings, parasitics, corners, macros, exceptions, constrained, clocks,
sdc, power, ir (static, ideal supplies on the 163 VDD and 165 VSS pin shapes on M6) and drc. The
DRC ran the flow's KLayout deck on 110 of the tile's 546 windows of 10 um and found nothing
beyond the rules that stock blocks break too (34,984 such markers in 15 rules, not judged; most are
the self-aligned via rules under the supply grid's wide straps, ``V4.M5.AUX.2`` and
``V2.M3.AUX.2``, and ``M1.S.2`` inside the scan flops). The router's 12 M4 spacing violations at
the ``fakeram_256x64`` pins do not show in the deck, since the macros have no layout and their
obstructions exist only in their LEF.

Three mutants survived the benches (the check passed on its ratios): 14, bit 1 of the engine's
final headroom count (``engine_pkg.sv``, line 72); 17, bit 22 of the ring node's read word under
reset (``tile_ring_node.sv``, line 135); and 92, ``match_ready`` stuck at 1 in the job
controller, which the coverage exclusion already shows to be always high where it is read. The
first two need better tests.

Top sign-off, timing, layout and logic groups (run 30 after its ECO stage)
--------------------------------------------------------------------------

``signoff run signoff/ulsc_top.toml --only timing,layout,logic -j 4``, with the tile's views of
run 50 after its grid repair. DRC and LVS of the top were left out: at 980 windows of 10 um the
deck would have run for hours beside the rest of this pass. What failed:

- ``slack``: setup -253.4 ps at SS from ``rst_n`` to the core reset's synchronizer, the bound of
  design review R16 (465 of 7,195 endpoints miss at SS, by 32.8 ns in all); output setup
  -248.0 ps at SS from ``u_tile7/scan_out[14]`` to ``scan_out[134]`` (141 of 214 outputs); hold
  -54.1 ps (SS), -69.3 ps (TT) and -74.0 ps (FF) between egress station registers on their scan
  inputs (23, 99 and 300 endpoints). In shift mode setup reads -3,853.4 ps on the same reset
  path, since the shift mode's 4 ns port budget applies to ``rst_n`` too, and hold -388.9 ps from
  the ring bridge's request register to the first stage of its synchronizer (80 to 357 endpoints),
  a crossing that the shift mode times as one clock. Both are constraint work of the shift mode.
- ``electrical``: 479 pins over the slew limit at SS, worst 888 ps at a station of the ingress
  distribution.
- ``clocks``: port registers up to 70.2 ps from their mean clock arrival against 44.4 ps (567 of
  1,072 at SS); clock-pin slew 196.7 ps at TT against 60 ps at 172 of 3,035 pins, all in the
  egress stations.
- ``crossings``: the entry for the tiles' scan outputs matches no crossing that an earlier entry
  has not taken.
- ``macros``: the tile's LEF differs from the one the top was laid out with (obstructions on the
  threshold-voltage layers and four more), since the views were written again after the tile's
  grid repair.

Passed: size, structure, equiv, rtl, placement, parasitics, corners, grid, power, ir (static,
ideal supplies on the 23 M9 pin shapes of each net; the tile's power is only what its Liberty
gives, so the figure is an estimate), exceptions, constrained, sdc.

Picture of the routed top: ``doc/images/ulsc_top_routed.png``, drawn by
``scripts/layout_image.py`` from the final DEF of run 30's ECO stage with the tiles as their
abstract views and M6 to M9 cuts and M7 to M9 left out: the eight tiles in four mirrored pairs
beside the spine, and the strips north and south.
