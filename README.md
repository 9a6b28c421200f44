# ULSC: uplink split converter

The uplink split converter is the LTE uplink front end of a fronthaul gateway chip, in ASAP7 at
1.125 GHz. It takes time-domain symbols from 48 antenna-carriers (twelve four-branch radios at 20
or 15 MHz), removes the cyclic prefix, rotates by half a subcarrier, runs a 2048- or 1536-point
FFT, cuts PUSCH, PUCCH and SRS sections as the DU's control messages direct, despreads each PUSCH
section by an inverse DFT at its own length after a per-PRB combining weight, and sends the
sections to the eCPRI framer in block floating point. Eight identical hardened tiles
(`ulsc_tile`, six antenna-carriers each, 16 SRAM macros each) sit beside a spine (`ulsc_top`)
that distributes ingress, parses control, merges egress and runs the register ring and MBIST.

![Routed tile](doc/images/ulsc_tile_routed.png)

The routed tile before fill (run 50, 205 x 252 um): the SRAM macros in a west column and a
double column in the middle, the logic routed between them and to the east. Drawn from the
flow's routed database by `scripts/layout_image.py`.

**Status: not signed off.** The first full pass has reached both GDS files and whole sign-off
runs at both levels in the func, mbist and shift modes, and the RTL is frozen at commit 5b45f75
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The tile (run 50 after its grid repair) has a
whole run with `--record` (`SIGNOFF FAIL` only on the stale record row, since removed; every
other miss is on the pending list): 21 checks pass, DRC, LVS, grid, IR, coverage, mutants and
clocks among them, and gatesim, rtl, routing, slack, electrical and size stay open. In the top's
whole run (run 30, with run 50's views) every check but DRC ended: LVS and 20 others passed,
slack, electrical, clocks and macros are open as listed, and the routing check, killed there for
lack of memory, passed when run alone. A second whole run found the top's static drop at 8.05%
against 2% once each tile draws its sign-off power (the first read the tiles at zero). The top's
DRC (980 windows of 10 um, about 1.5 minutes each) did not fit beside the rest: both runs were
stopped before it ended, so the top has no DRC result and no `--record` row yet. Scan shift passes
through all 136 chains of both final netlists, and flat timing of both levels is done in all
three modes at both corners. Run 51 of the tile (macro gap, SLVT tree, useful skew, repair at
global route) was routed with no router violations and read -21.7 ps setup and +11.2 ps hold in
the flow's final report; the machine was replaced before sign-off judged it. Runs 52 and 53
repeated it from empty builds on new machines with the same figures to global route (-42.0 ps,
hold +18.6 ps); run 52 was stopped at the end of its session and run 53's detailed route was
killed for lack of memory at 9 router violations ([runs/tile_run53.rst](runs/tile_run53.rst)), so
no routed tile of the current RTL exists yet. The tile's `rtl` check, run on the netlist after
floorplan, passes since synthesis maps case tables to logic and the address generator keeps no
constant bits in registers (trial 56, [runs/tile_array_names.rst](runs/tile_array_names.rst));
run 53's netlist after placement, made before those changes, had 4 registers that differ.
Records: [runs/whole_signoff.rst](runs/whole_signoff.rst),
[runs/tile_run51.rst](runs/tile_run51.rst), [runs/top_clock_trials.rst](runs/top_clock_trials.rst),
[runs/first_signoff.rst](runs/first_signoff.rst), [runs/flat_timing.rst](runs/flat_timing.rst).

## Targets and results

Figures from the bench and the sign-off's function checks are from the frozen RTL (commit
5b45f75) unless a row says otherwise. Flow figures name their run in
[runs/runs.rst](runs/runs.rst). Timing before the clock tree uses ideal clocks, and every figure
that rests on the fakeram timing views (typical only) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, six AxC symbols per tile (`symbol_cycles`) | at most 60,268 cycles | 59,292 | bench `workload` |
| MBIST of all 128 macros | at most 12,000 cycles | 2,566; per-macro pass/fail and first failing address | [runs/mbist_results.rst](runs/mbist_results.rst) |
| Bench runs on the RTL | all pass | 10 of 10 at both levels, also from random and all-ones starts | `signoff run --only bench` |
| Bench run time | under 40 s | 95 to 103 s (764,410 cycles at about 7,400 cycles a second); 125 s in the tile's bench check of commit 20e0a1c's RTL, beside a detailed route | [runs/bench_runtime.rst](runs/bench_runtime.rst) |
| Tile netlist against the RTL (sign-off `rtl`) | every register and macro input | netlist after floorplan of commit 20e0a1c: passes (trial 56); run 53 after placement: 4 of 11,658 registers differ; run 50 routed: 1,176 of 10,908 | [runs/tile_array_names.rst](runs/tile_array_names.rst) |
| Mutants caught (all modules, control logic) | 26 of 30 and 14 of 20 at each level | tile 28 and 19, top 27 and 18; the tile's survivor 17 is proved equivalent (`make formal`) | whole sign-off runs of this pass ([runs/whole_signoff.rst](runs/whole_signoff.rst)) |
| Coverage, lines and branches | 90% at each level | tile 100% and 100%, top 99.7% and 99.5% | `make signoff-coverage` |
| Tile setup slack after placement (slow corner, 27 ps uncertainty, 5% derates) | -44 ps or better in this pass | -20.2 ps | run 13 |
| Top setup slack after placement | -44 ps or better in this pass | -64.1 ps (flow's figure, views of the placed tile); run 22 read -459.3 ps at a tile's scan input | run 30 |
| Top setup slack after the tree and global route (flow estimate) | 0 ps | -367.3 ps, hold -54.5 ps; the core reset's bound -405.9 ps | run 30 |
| Tile utilization | 52% within 2 points (final database) | 51.4% routed (sign-off: 14,702 um2 of cells and 11,938 um2 of macros over 51,802 um2) | run 50, whole sign-off run |
| SLVT share of cells | at most 28% | tile 24.5%, spine 24.0% after placement | runs 10 and 12 |
| Tile cells | about 27,000 (plan), sign-off bar 81,000 | 100,418 synthesized | tile synthesis of commit 034c312 |
| Spine cells | about 16,000 | 16,602 placed (30,569 with the west repeaters, buffers and taps, run 22) | runs 10 and 22 |
| Tile setup slack after the clock tree (flow estimate) | 0 ps | run 50: -38.8 ps after the tree's repair, -80.0 ps at global route without repair; run 51 (SLVT tree, useful skew): -25.5 ps after the tree, -44.7 ps at global route after repair, hold +18.0 ps; routed, flow's final report: -21.7 ps, TNS -120.4 ps, hold +11.2 ps, one pin at 322.9 ps slew | runs 50 and 51 ([runs/tile_run51.rst](runs/tile_run51.rst)) |
| Tile clock spread at the flops (slow corner, placement parasitics) | none set | 109.8 ps (run 15), 38.1 ps with the balanced tree (run 45) | `make clock-skew` |
| Core clock at SS, 0.63 V, 100 C, every mode, extracted | 888.9 ps | tile (sign-off, whole run): setup -65.7 ps in func and mbist (344 endpoints), shift met; hold -18.7 ps (SS), -16.1 ps (FF) in all three modes. Top (sign-off, timing group, tile views): setup -253.4 ps at the core reset synchronizer, -248.0 ps at the scan outputs; hold -54.1 ps (SS), -74.0 ps (FF) | run 50 after its grid repair; run 30 after its ECO stage ([runs/first_signoff.rst](runs/first_signoff.rst)) |
| Static IR drop | 1.0% tile, 2.0% top | tile: sign-off 0.92% (6.41 mV) over its M6 pins. Top: own analysis with each tile's sign-off power (155.5 mW, an estimate from the fakeram views) drawn along its M6 straps, 1.00% VDD and 1.08% VSS (`make top-ir`); sign-off 8.05% / 8.35%, since it draws a block's current at the middle of each one-track strap (open as a `tool:` row); the own analysis with that model reads 7.88% / 8.22% and fails (`make top-ir-bad`) | run 50 whole run; run 30 ([runs/top_ir.rst](runs/top_ir.rst)) |
| DRC (the flow's KLayout deck, judged by sign-off) | no marker beyond those that stock blocks have | tile passes on 110 of its 546 windows (34,984 markers in 15 rules that stock blocks break too, not judged); the router's 12 M4 violations at the macros' pins lie against obstructions that only the macros' LEF has; top: 212 of its 980 windows checked when its first whole run was stopped, none in the second, stopped as its DRC began | run 50 and run 30, whole sign-off runs |
| LVS (metal and vias traced to every pin) | clean | tile and top pass (macros and tiles as black boxes) | runs 50 and 30, whole sign-off runs |
| Slew at every pin (Liberty limit 320 ps) | none over | tile 94 pins over at SS (worst 461 ps); top 479 pins over at SS (worst 888 ps, spine stations) | sign-off, runs 50 and 30 |
| Flat timing across both levels, extracted | reported | tile alone matches sign-off (-65.7 ps setup, -18.7 ps hold at SS); whole subsystem in func and mbist at SS: -380.4 ps setup (the core reset's bound), -267.5 ps at the tiles' scan inputs, -54.1 ps hold, clock arrivals spread over 448.8 ps; at FF -104.7 ps setup and -73.9 ps hold; shift meets setup and misses hold by 54.1 / 73.9 ps at the egress stations | `make flat-timing` ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| Scan chains | 16 per tile, 8 in the spine, within 10% | tile 16 of 692 flops (0.0%), spine 8 of 379 to 380 (run 22); shift simulation passes through all 16 chains of the final tile netlist (run 50); top: shift simulation passes through all 136 chains of the final netlists of both levels (spine 379 to 380 flops, 0.3%; run 30 with run 50's tile) | [runs/scan_shift.rst](runs/scan_shift.rst) |
| Control outputs known after reset (four-state) | no X or Z | none in 968 `clk` and 214 `ring_clk` cycles | [runs/fourstate.rst](runs/fourstate.rst) |
| Port to tile and tile to port | at most 3 cycles | 3 and 3 (placed tile, trial top netlist) | `make port-stages` |
| Data macro read to engine input register | one cycle | 12 of 12 macros, no register or BIST mux between | `make macro-read` |

## Closed and open

Closed so far:

- Interface specification, plan, engine notes and design review (R1 to R15, each with the run
  or test that covers it).
- Bit-exact Python model of the engine and the system, with model tests of the address scheme at
  every length, the twiddle error bound and every IDFT length against double precision.
- RTL of every tile and spine unit at two lanes, bit-exact with the model in all ten bench runs
  at both levels, frozen at commit 5b45f75. Lane counts 1 and 3 are bit-exact in the engine's
  own bench (`make unit`).
- The throughput goal, measured at the egress port under saturation.
- MBIST of all 128 macros with per-macro results, the four-state run, coverage at both levels
  (in CI), and the own scripts for SLVT share, channel widths, port stages, macro reads, scan
  balance, MBIST cycles and clock skew, each failing on its bad input in CI.
- The tile placed within 5% of the period at the slow corner.
- Both levels routed with GDS (tile run 50, top run 30), their supply grids connected (sign-off's
  grid check passes at both levels), whole sign-off runs of both levels in all three modes (the
  top's with every check but DRC), LVS clean at both levels, scan shift
  through all 136 chains of both final netlists, and flat timing of both levels in all three
  modes at both corners.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The tile is about four times the planned 27,000 cells and over the sign-off bar of 81,000.
  The engine alone synthesizes to about 68,000 cells, mainly the two complex multipliers, the two
  twiddle generators and the shared radix-2, 3, 4 and 5 butterfly. No function was cut. The
  outline grew to hold it at 52%, so the tile is about 1.2:1 instead of 2:1 and the die about
  450 um wide instead of 292.
- Tile timing after routing: -65.7 ps setup in the multiplier lanes and -18.7 ps hold, mostly on
  scan inputs, and 94 pins over the slew limit (sign-off, run 50). Run 51 moves the repairs
  ahead of the detailed route (useful skew after the tree, repair at global route), since an ECO
  route on the routed tile costs as much as a full one; routed, it reads -21.7 ps setup, +11.2 ps
  hold and one pin at 322.9 ps in the flow's final report, not yet judged by sign-off.
- The tile's `rtl` check on a routed netlist: run 50's routed netlist had 1,176 registers that
  differ, mostly small arrays that Yosys turned into wide words. Synthesis now maps those arrays
  one word an element and maps case tables to logic, and the address generator keeps no constant
  bits in registers (a change after the freeze, [runs/rtl_freeze.rst](runs/rtl_freeze.rst)); the
  check passes on the netlist after floorplan (trial 56), with 60 of 35,623 compare points
  resting on random cycles, but no routed tile has these changes yet
  ([runs/tile_array_names.rst](runs/tile_array_names.rst)). The tile's `gatesim` check: the bench's
  fault targets now match the sign-off's flattened macro names and the synthesised netlist's
  mbist run passes, but the check itself has not been repeated.
- Top timing: the core reset's one-period bound (-253.4 ps at sign-off, design review R16), the
  scan outputs of the end tiles (-248.0 ps), hold up to -74.0 ps at the egress stations, 479
  pins over the slew limit at the spine's stations, port registers up to 70 ps from their mean
  clock arrival against 44 ps, clock-pin slew up to 197 ps at the spine's leaves, and the end
  tiles' clock pins joining the tree late. Shift mode meets setup since its reset and crossing
  constraints were corrected. Run 31 takes smaller clock clusters, a buffer at each tile clock
  pin and repeater chains to the end tiles, tried at placement in
  [runs/top_clock_trials.rst](runs/top_clock_trials.rst). The egress hop runs on credits with
  fenced ports and stations (design review R15), a change of the plan that has not had an
  independent review.
- The top's static IR drop in the sign-off check, 8.05% on VDD against 2%: the check draws each
  tile's current at the middle of each of its one-track M6 supply straps, so all of it runs the
  last 3.5 um of wire. The project's own analysis, which draws the current along the straps,
  reads 1.00% and stands in ([runs/top_ir.rst](runs/top_ir.rst)); the row is marked `tool:`.
- Layout: the tile's 12 router violations at the `fakeram_256x64` pins, which run 51's gap
  between stacked macros removes; the tile's static drop in the flow's own analysis (6.4%
  against 1.0%) with its one-track M6 straps; the top's DRC, stopped in both whole runs of this
  pass; the top was laid out with the tile's views from before the tile's grid
  repair, which sign-off's macro check reports.
- Mutant survivors: besides the tile's read-word reset, which is proved equivalent, the
  survivors of both levels are argued equivalent from the RTL (doc/verification.rst), not
  proved.
- The bench's ten runs take 95 to 105 s against 40 s; the engine-bound traffic alone is 75 s at
  the simulator's rate.
- At three lanes the engine runs at the two-lane rate, so nine AxC a tile would miss the rate.
- Nothing here is signed off.

## Running

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), SymbiYosys with Yosys's ABC,
OpenSTA, Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

```sh
make test                                  # what CI runs (.ci/run)
make formal                                # proof that the ring node's read word is loaded before it is read
make -f tb/bench.mk run TEST=workload      # one bench run
make tile-place                            # tile through detailed placement
make top-place                             # top through placement
make tile-final top-final                  # both levels to GDS
make tile-eco top-eco                      # ECO of a routed level, in its own flow variant
make clock-skew CLOCK_SKEW_ODB=...         # insertion delay and skew of a level's database
$PYTHON_EXE scripts/layout_image.py OUT.png 6_final.gds   # layout picture for the documents
make signoff                               # both levels, flat timing, own target scripts, scan shift
make top-ir top-ir-bad                     # top static drop with the tiles' current along their pins, and its bad case
make targets-bad scan-shift-bad clock-skew-bad   # each own script fails on its bad input
```

`build/` holds every result and may be a link to a cache folder. Documents are in `doc/`
(plan, interface specification, engine notes, ring notes, model, verification, integration and
the design review), and the run table and records in `runs/`.
