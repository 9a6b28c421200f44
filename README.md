# ULSC: uplink split converter

The uplink split converter is the LTE uplink front end of a fronthaul gateway chip, in ASAP7 at
1.125 GHz. It takes time-domain symbols from 48 antenna-carriers (twelve four-branch radios at 20
or 15 MHz), removes the cyclic prefix, rotates by half a subcarrier, runs a 2048- or 1536-point
FFT, cuts PUSCH, PUCCH and SRS sections as the DU's control messages direct, despreads each PUSCH
section by an inverse DFT at its own length after a per-PRB combining weight, and sends the
sections to the eCPRI framer in block floating point. Eight identical hardened tiles
(`ulsc_tile`, six antenna-carriers each, 16 SRAM macros each) sit beside a spine (`ulsc_top`)
that distributes ingress, parses control, merges egress and runs the register ring and MBIST.

![Placed tile](doc/images/ulsc_tile_placed.png)

The placed tile (205 x 252 um, macros in two columns, the port strip on the east edge).

**Status: not signed off.** The first full pass is under way. The trial netlist (full RTL, bench,
model and constraints) is placed at both levels; the scan chains are stitched, and the tile has
its clock tree and global routing. Detailed routing, GDS, the top's tree and routing, and the
sign-off run in every mode are still open.

## Targets and results

Figures from the bench and the sign-off's function checks are from the RTL of commit 034c312. Flow figures name their run in
[runs/runs.rst](runs/runs.rst). Timing before the clock tree uses ideal clocks, and every figure
that rests on the fakeram timing views (typical only) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, six AxC symbols per tile (`symbol_cycles`) | at most 60,268 cycles | 59,292 | bench `workload` |
| MBIST of all 128 macros | at most 12,000 cycles | 2,566 | bench `mbist` |
| Bench runs on the RTL | all pass | 10 of 10 pass at both levels | `signoff run --only bench` |
| Mutants caught (all modules, control logic) | 26 of 30 and 14 of 20 at each level | tile 28 and 19, top 26 and 17 | `signoff run --only mutants` |
| Tile setup slack after placement (slow corner, 27 ps uncertainty, 5% derates) | -44 ps or better in this pass | -20.2 ps | run 13 |
| Top setup slack after placement | -44 ps or better in this pass | -372.4 ps at a scan port; egress, ingress and control met (-338.5 ps after the flow's repair, run 21) | runs 20 and 21 |
| Tile utilization | 52% within 2 points (final database) | 49.8% after placement repair | run 13 |
| SLVT share of cells | at most 28% | tile 24.5%, spine 24.0% after placement | runs 10 and 12 |
| Tile cells | about 27,000 (plan), sign-off bar 81,000 | 100,418 synthesized | tile synthesis of commit 034c312 |
| Spine cells | about 16,000 | 16,602 placed | run 10 |
| Tile setup slack after the clock tree (flow estimate, no parasitics) | 0 ps | -89.5 ps after the tree; -51.4 ps after the global-route repair | run 15 |
| Core clock at SS, 0.63 V, 100 C, every mode, extracted | 888.9 ps | not yet timed: no routed database | |
| Static IR drop | 1.0% tile, 2.0% top | not yet run | |
| Scan chains | 16 per tile, 8 in the spine, within 10% | tile 16 of 692 flops (0.0%), spine 8 of 340 to 341 (0.3%); shift simulation passes through all 136 chains on the tile after the tree and a placed top, not yet on final netlists | [runs/scan_shift.rst](runs/scan_shift.rst) |
| Control outputs known after reset (four-state) | no X or Z | none in 968 `clk` and 214 `ring_clk` cycles | [runs/fourstate.rst](runs/fourstate.rst) |
| Port to tile and tile to port | at most 3 cycles | 3 and 3 (placed tile, trial top netlist) | `make port-stages` |
| Data macro read to engine input register | one cycle | 12 of 12 macros, no register or BIST mux between | `make macro-read` |

## Closed and open

Closed in this pass:

- Interface specification, plan, engine notes and design review (R1 to R14, each with the run
  or test that covers it).
- Bit-exact Python model of the engine and the system, with model tests of the address scheme at
  every length, the twiddle error bound and every IDFT length against double precision.
- RTL of every tile and spine unit at two lanes, bit-exact with the model in all ten bench runs
  at both levels. Lane counts 1 and 3 are bit-exact in the engine's own bench (`make unit`).
- The throughput goal, measured at the egress port under saturation.
- The tile placed within 5% of the period at the slow corner, and the top placed with its eight
  tiles in mirrored pairs (its timing is open, below).

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The tile is about four times the planned 27,000 cells and over the sign-off bar of 81,000.
  The engine alone synthesizes to about 68,000 cells, mainly the two complex multipliers, the two
  twiddle generators and the shared radix-2, 3, 4 and 5 butterfly. No function was cut. The
  outline grew to hold it at 52%, so the tile is about 1.2:1 instead of 2:1 and the die about
  451 um wide instead of 292.
- The top's own paths miss at the scan ports (-372.4 ps, run 20): every scan pin sits at the
  middle channel's mouth on the west edge, while each spine chain ends in its own band along
  the 1 mm spine. The merged reset register of `reset_dist` misses by -93.3 ps before repair.
  The egress hop now runs on credits with fenced ports and stations (design review R15), a
  change of the plan that has not yet had an independent review.
- The bench's ten runs take about 100 s against the 40 s aim.
- At three lanes the engine runs at the two-lane rate, so nine AxC a tile would miss the rate.
- The tile's 43 clock gates sit on a tree of their own, three levels deep against six or seven
  for the registers, so gated registers are clocked about 200 ps early. The tree step needed
  8,818 hold buffers and leaves -89.5 ps of setup at a clock gate's enable (run 15).
- Detailed routing, GDS, the top's clock tree and routing, IR drop, DRC and LVS, flat timing
  (`make flat-timing`, written but not yet run on sign-off netlists) and the hand-off views
  are not done. Nothing here is signed off, and the RTL is not frozen.

## Running

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator, Icarus
Verilog, and Python 3 with NumPy and pytest.

```sh
make test                                  # what CI runs (.ci/run)
make -f tb/bench.mk run TEST=workload      # one bench run
make tile-place                            # tile through detailed placement
make top-place                             # top through placement
make tile-final top-final                  # both levels to GDS
make signoff                               # both levels, flat timing, own target scripts, scan shift
make targets-bad scan-shift-bad            # each own script fails on its bad input
```

`build/` holds every result and may be a link to a cache folder. Documents are in `doc/`
(plan, interface specification, engine notes, ring notes, model, verification, integration and
the design review), and the run table and records in `runs/`.
