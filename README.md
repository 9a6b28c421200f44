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

**Status: not signed off.** The first full pass is under way, and the RTL is frozen at commit
5b45f75 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Both levels were rebuilt from an empty
build at this commit's flow ([runs/rebuild.rst](runs/rebuild.rst)). The tile, with its balanced
clock tree, is routed in detail (run 50) with 12 violations left, one M4 spacing error at a pin
of each `fakeram_256x64`, and its final database and GDS are written. The flow's drop analysis then
found the VDD rails and stripes between the two macro columns unconnected, which must be fixed
before the tile can pass. The top is globally routed without overflow (run 30), and its
detailed route waits for the machine's memory. The sign-off has not run in any mode yet. A
scripted ECO stage for the routed databases is in place and has run only on the flow's example
design ([runs/eco_stage.rst](runs/eco_stage.rst)).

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
| Bench run time | under 40 s | 95 to 103 s (764,410 cycles at about 7,400 cycles a second) | [runs/bench_runtime.rst](runs/bench_runtime.rst) |
| Mutants caught (all modules, control logic) | 26 of 30 and 14 of 20 at each level | tile 28 and 19, top 27 and 18 | `signoff run --only mutants` |
| Coverage, lines and branches | 90% at each level | tile 100% and 100%, top 99.7% and 99.5% | `make signoff-coverage` |
| Tile setup slack after placement (slow corner, 27 ps uncertainty, 5% derates) | -44 ps or better in this pass | -20.2 ps | run 13 |
| Top setup slack after placement | -44 ps or better in this pass | -64.1 ps (flow's figure, views of the placed tile); run 22 read -459.3 ps at a tile's scan input | run 30 |
| Top setup slack after the tree and global route (flow estimate) | 0 ps | -367.3 ps, hold -54.5 ps; the core reset's bound -405.9 ps | run 30 |
| Tile utilization | 52% within 2 points (final database) | 51.8% at global route (flow's figure) | run 50 |
| SLVT share of cells | at most 28% | tile 24.5%, spine 24.0% after placement | runs 10 and 12 |
| Tile cells | about 27,000 (plan), sign-off bar 81,000 | 100,418 synthesized | tile synthesis of commit 034c312 |
| Spine cells | about 16,000 | 16,602 placed (30,569 with the west repeaters, buffers and taps, run 22) | runs 10 and 22 |
| Tile setup slack after the clock tree (flow estimate) | 0 ps | -38.8 ps after the tree's repair, -80.0 ps at global route without the flow's repair after it, hold -19.9 ps | run 50 |
| Tile clock spread at the flops (slow corner, placement parasitics) | none set | 109.8 ps (run 15), 38.1 ps with the balanced tree (run 45) | `make clock-skew` |
| Core clock at SS, 0.63 V, 100 C, every mode, extracted | 888.9 ps | tile, func, flow's extraction: -65.7 ps setup, -18.7 ps hold (slow), -14.5 ps hold (fast); not yet timed by the sign-off | run 50 |
| Static IR drop | 1.0% tile, 2.0% top | not measured: the flow's drop analysis of the tile stopped on unconnected VDD shapes between the macro columns | run 50 |
| Scan chains | 16 per tile, 8 in the spine, within 10% | tile 16 of 692 flops (0.0%), spine 8 of 379 to 380 (run 22); shift simulation passes through all 16 chains of the final tile netlist (run 50), and through all 136 on a placed top, not yet on the top's final netlist | [runs/scan_shift.rst](runs/scan_shift.rst) |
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

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The tile is about four times the planned 27,000 cells and over the sign-off bar of 81,000.
  The engine alone synthesizes to about 68,000 cells, mainly the two complex multipliers, the two
  twiddle generators and the shared radix-2, 3, 4 and 5 butterfly. No function was cut. The
  outline grew to hold it at 52%, so the tile is about 1.2:1 instead of 2:1 and the die about
  451 um wide instead of 292.
- The top's own paths: -367.3 ps after the tree and global route (run 30). The end tiles'
  clock pins join the tree 150 to 160 ps late, since no tree net within 120 um arrives early
  enough. The core reset's one-period bound counts from the mean clock arrival (619.3 ps) plus
  its 400 ps budget, so it reads -405.9 ps however short the wire, while the ring reset meets it. The egress hop runs on credits with fenced ports and
  stations (design review R15), a change of the plan that has not had an independent review.
- The bench's ten runs take 95 to 103 s against 40 s; the engine-bound traffic alone is 75 s at
  the simulator's rate.
- At three lanes the engine runs at the two-lane rate, so nine AxC a tile would miss the rate.
- The routed tile reads -65.7 ps setup and -18.7 ps hold with the flow's extraction (run 50).
  The flow's repair after global routing was stopped after 55 minutes, and about 8,400 hold
  buffers sit mostly at scan inputs. The ECO stage is meant to close the rest on the routed
  database.
- The tile's VDD rails and M3 stripes between the macro columns reach no supply source in the
  flow's drop analysis (PSM-0069, run 50), and 12 M4 spacing errors remain, one at the first
  read-data pin of each `fakeram_256x64`.
- Detailed routing of the tile needs 41.2 GB at 12 threads and the top's held 18.8 GB a third
  into its first round, so the two cannot run side by side on this machine. The top's GDS, the
  sign-off run in every mode, IR drop, DRC and LVS, flat timing (`make flat-timing`, written but not yet
  run on sign-off netlists), scan shift on the final netlists and the hand-off views are not
  done. Nothing here is signed off.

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
make tile-eco top-eco                      # ECO of a routed level, in its own flow variant
make clock-skew CLOCK_SKEW_ODB=...         # insertion delay and skew of a level's database
$PYTHON_EXE scripts/layout_image.py OUT.png 6_final.gds   # layout picture for the documents
make signoff                               # both levels, flat timing, own target scripts, scan shift
make targets-bad scan-shift-bad clock-skew-bad   # each own script fails on its bad input
```

`build/` holds every result and may be a link to a cache folder. Documents are in `doc/`
(plan, interface specification, engine notes, ring notes, model, verification, integration and
the design review), and the run table and records in `runs/`.
