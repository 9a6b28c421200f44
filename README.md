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

**Status: not signed off.** This is the trial netlist: full RTL, bench, model and constraints,
with the tile placed and the top placed around eight tile abstracts. Clock trees, routing,
scan stitching and the full sign-off run come next.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, six AxC symbols per tile (`symbol_cycles`) | at most 60,268 cycles | 59,292 | bench `workload`, commit ff67996 |
| MBIST of all 128 macros | at most 12,000 cycles | 2,566 | bench `mbist` |
| Bench runs on the RTL | all pass | 10 of 10 pass | `signoff run --only bench`, both levels |
| Tile setup slack after placement (slow corner, ideal clocks, 27 ps uncertainty, 5% derates) | -44 ps or better in this pass | -38.2 ps | run 7 in `runs/runs.rst` |
| Tile utilization | 52% within 2 points (final database) | 51.7% at placement | run 7 |
| SLVT share of tile cells | at most 28% | 23.4% after placement repair | run 7 |
| Tile cells | about 27,000 (plan), 54,000 (sign-off bar 81,000) | 104,845 synthesized | `runs/tile_first_synthesis.rst` and later synthesis |
| Spine cells | about 16,000 | 15,519 synthesized | run 4 |
| Core clock at SS, 0.63 V, 100 C | 888.9 ps in every mode | not yet timed with a tree and parasitics | next pass |
| Static IR drop | 1.0% tile, 2.0% top | not yet run | next pass |
| Scan chains | 16 per tile, 8 in the spine, balanced within 10% | flops swapped, chains not yet stitched | next pass |

## Closed and open

Closed in this pass:

- Interface specification, plan and design review (R1 to R14, each with its covering run).
- Bit-exact Python model of the engine and the system, with model tests of the address scheme
  at every length, the twiddle error bound and every IDFT length against double precision.
- RTL of every tile and spine unit, two lanes, bit-exact with the model in all ten bench runs.
- Throughput goal met in the workload run.
- Tile placed within 5% of the period at the slow corner.

Open (each stands in `signoff/pending` where the sign-off measures it):

- The tile is about four times the planned cell count. The engine alone synthesizes to about
  68,000 cells, mainly the two complex multipliers, the two twiddle generators and the shared
  radix-2, 3, 4 and 5 butterfly. No function was cut. The outline grew to hold it at 52%.
- Clock trees, routing, scan stitching, IR drop, DRC and LVS, flat timing and the hand-off
  views belong to the next pass.
- Lane counts 1 and 3 elaborate and are bit-exact in the engine's own bench, but three lanes
  run at the two-lane rate, so nine AxC a tile would miss the rate.

## Running

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, and Python 3 with
NumPy and pytest.

```sh
make test                                  # what CI runs (.ci/run)
make -f tb/bench.mk run TEST=workload      # one bench run
make tile-place                            # tile through detailed placement
make top-place                             # top through placement
```

`build/` holds every result and may be a link to a cache folder. Documents are in `doc/`
(plan, interface specification, engine notes, ring notes, model, verification, integration and
the design review), and the run table and records in `runs/`.
