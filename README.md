# ULSC: uplink split converter

The uplink split converter is the LTE uplink front end of a fronthaul gateway chip, in ASAP7 at
1.125 GHz. It takes time-domain symbols from 48 antenna-carriers (twelve four-branch radios at 20
or 15 MHz), removes the cyclic prefix, rotates by half a subcarrier, runs a 2048- or 1536-point
FFT, cuts PUSCH, PUCCH and SRS sections as the DU's control messages direct, despreads each PUSCH
section by an inverse DFT at its own length after a per-PRB combining weight, and sends the
sections to the eCPRI framer in block floating point. Eight identical hardened tiles
(`ulsc_tile`, six antenna-carriers each, 16 SRAM macros each) sit beside a spine (`ulsc_top`)
that distributes ingress, parses control, merges egress and runs the register ring and MBIST.

![Tile run 67, routed database](doc/images/ulsc_tile_run67.png)

Tile run 67's routed database on the current RTL (commit ad6806d), before its ECO stage (204.5 x
253.4 um, 115,838 cells): the twelve 256x64 data macros, six in a west column and six in the
middle beside the two 256x128 weight macros and the two 256x32 tables, and the placement density
of the logic in 2.5 um bins. Drawn by `scripts/layout_map.py` (`make layout-map-tile`). Tile run
60e1 after its ECO stage, on the RTL of commit 88d2a9c, is in
[doc/images/ulsc_tile_run60e1.png](doc/images/ulsc_tile_run60e1.png). The top of run 35e, with the
eight tiles and the spine's stations and ports boxed, is drawn the same way in
[doc/images/ulsc_top_run35e.png](doc/images/ulsc_top_run35e.png).

**Status: not signed off, and no layout of the current RTL has finished.** The current RTL is
commit ad6806d: the RTL of commit 7258ddf, which mends five functional faults of the tile and the
ring bridge (a short section left under the next section's header when egress stalled,
descriptors of an AxC whose bursts stop filling the store, a pending weight swap skipped after 70
symbols, a ring answer turned into OK by a core reset just after the response, and a tile's
control port taking a word right after a reset in MBIST mode), with the butterfly's sums as
adders of their own; the tile's constraints take a -min budget of 30 ps at its live inputs. The
last finished layouts, tile run 60e1 and top run 35e, carry the RTL of commit 88d2a9c, from
before those mends, so their GDS, netlists and views still have all five faults. The sign-off
figures below are theirs unless they name another run (run 62e2's are of the RTL of commit
7258ddf).

Tile run 67 and top run 41 lay out the current RTL from an empty build
([runs/tile_run67.rst](runs/tile_run67.rst)). The tile routed with 0 violations and reads -20.2
ps of setup at SS at one endpoint and +1.7 ps of hold at FF with the flow's extraction; its ECO
stage repaired that to -4.0 ps and +5.5 ps and was routing the tile again when this was
written. The worst path is the second twiddle generator's correction product, a 16 by 8 bit
signed product in one stage, which no mapping tried shortens. The top is at global route (+0.5 ps setup, +20.0 ps hold); its detailed route
was killed for memory beside the tile's and waits for the tile's ECO stage. Neither level has
views, an ECO on the other's final views, a sign-off run or flat timing on this RTL.

On the RTL of commit 88d2a9c, runs 60e1 and 35e took both levels through their ECO stages against the port budgets that the
routed top leaves each tile ([runs/tile_run60e.rst](runs/tile_run60e.rst)). Each level then
missed only setup at SS, by tens of picoseconds, and hold was met everywhere.

- Tile run 60e1 (run 60's routed tile after its ECO stage against the committed budgets of routed
  top run 35): whole sign-off run, 26 checks pass (DRC, LVS, rtl, gatesim, mutants, ir, power,
  clocks, electrical's own items), slew and capacitance now met, hold met in every mode at every
  corner (+2.1 ps). Open: setup -29.6 ps at SS in mbist (`bist_start` into the MBIST collector,
  every cell on the path already SLVT) and -14.8 ps in func (a lane multiplier path). The repair
  reached 0.0 ps, but the installed router lays the whole tile again after any ECO, which moved
  it. The tile's drop fed only at the top's M7 landings reads 0.81% / 0.72% against 1.0%.
- Top run 35e (run 35's routed top after its ECO stage on run 60e1's views): sign-off's timing
  checks read setup -11.3 ps at SS at one endpoint (pair 3's ingress station into
  `u_tile6/din_valid`, func and mbist), against -96.6 ps before; hold met everywhere (+5.5 ps at
  FF), slew and capacitance met, and clocks, macros (now on the LEF the top was built with),
  power, coverage, rtl, gatesim, ir (bump sources), LVS, mutants and DRC pass (981 windows, no
  marker beyond the 17 rules that stock blocks break). The whole run reads `SIGNOFF FAIL ulsc_top`:
  slack open; macros failed only on its stale pending row, since removed; routing's rule step was
  killed by the out-of-memory killer (signal 9) beside other sessions and did not run, so routing
  is unjudged on run 35e (it passed on run 35); levels fails while the tile is not signed off.
- Flat timing of the whole subsystem from both levels' sign-off exports, func: -15.8 ps setup at
  SS (tile 6's ingress `beat_last`, then the tiles' lane multiplier at -14.8 ps), hold met (+7.2 ps
  SS, +5.4 ps FF), setup met at FF. Flat, pins at the tile boundary read up to 368.7 ps of slew
  against 320 ps (the egress station of pair 2 behind tile outputs, hold buffers behind tile
  inputs), which neither level's sign-off sees ([runs/flat_timing.rst](runs/flat_timing.rst)).
- The top's mutant check on the new RTL catches 26 of 30 and 17 of 20 since the mbist case ends
  with a tone section on tile 7 that shows mutant 11 (one twiddle bit); the tile's catches 29 of
  30 and 19 of 20 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
- The top is now fed at the plan's bumps, in sign-off's ir check and in `make top-ir` (design
  review R22 and R23): sign-off's ir on routed top run 35 reads 0.93% (VDD) and 1.05% (VSS)
  against 2.0%, and its routing and LVS pass; our own analysis on run 35's placement reads 1.73%
  and 1.72% ([runs/top_ir.rst](runs/top_ir.rst)). Both rest on the fakeram views, so they are
  estimates.

## Targets and results

Figures from the bench and the sign-off's function checks are from the frozen RTL (commit
5b45f75) unless a row says otherwise. Flow figures name their run in
[runs/runs.rst](runs/runs.rst). Timing before the clock tree uses ideal clocks, and every figure
that rests on the fakeram timing views (typical only) is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, six AxC symbols per tile (`symbol_cycles`) | at most 60,268 cycles | 59,472 (59,292 at the RTL freeze, before the lane input register) | bench `workload` |
| MBIST of all 128 macros | at most 12,000 cycles | 2,566; per-macro pass/fail and first failing address, on the RTL and on the final netlists of tile run 60e1 and top run 35e (sign-off's gatesim runs, each level's netlist with the other level as RTL) | [runs/mbist_results.rst](runs/mbist_results.rst), [runs/mbist_release_tile.rst](runs/mbist_release_tile.rst), [runs/mbist_release_top.rst](runs/mbist_release_top.rst) |
| Bench runs on the RTL | all pass | 12 of 12 at both levels on commit 7baec9e (the ten earlier runs also from random and all-ones starts); `short_sections` and `held_messages` fail on the RTL before commit 7258ddf | `signoff run --only bench` |
| Tile netlist against the RTL (sign-off `rtl`) | every register and macro input | passes on routed tile run 60, 57 of 36,192 compare points on 20,000 random cycles, the rest proved; run 57e passed too | run 60, whole sign-off run |
| Mutants caught (all modules, control logic) | 26 of 30 and 14 of 20 at each level | commit ad6806d (the butterfly's adders): tile 29 and 19, top 27 and 17 (`make signoff-function-tile` and `-top`); before it tile 29 and 19 (commit 7baec9e), top 26 and 17 (CI trial of commit e800ab6; CI run of commit 1239e6f the same; 25 of 30 without the mbist case's tone section); the tile's survivor 18 and the top's 99 are proved to change no output (`make formal`), the rest argued in doc/verification.rst | `signoff run --only mutants` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) |
| Coverage, lines and branches | 90% at each level | tile 100% and 100%; top 99.96% and 99.59% after the R17 and R18 changes | `make signoff-coverage` |
| Tile setup slack after placement (slow corner, 27 ps uncertainty, 5% derates) | -44 ps or better in this pass | -20.2 ps | run 13 |
| Top setup slack after placement | -44 ps or better in this pass | -64.1 ps (flow's figure, views of the placed tile); run 22 read -459.3 ps at a tile's scan input | run 30 |
| Top setup slack after the tree and global route (flow estimate) | 0 ps | run 41 (current RTL, on tile run 67's tree views): +0.5 ps after the tree's repair, -4.3 ps before and +0.5 ps after the repair at global route, hold +20.0 ps; run 39b (RTL of commit 7258ddf, resistance-aware layers at global route): -13.7 ps after the tree's repair, +0.5 ps after the repair at global route, hold +20.0 ps; run 39 on the same tree without them: -53.5 ps (the core reset pin's bound, its held wires on M2), hold +19.2 ps; run 35: -4.9 ps after the tree's repair, -2.3 ps after the repair at global route (`u_tile7/bist_start`), hold met; run 34: -24.3 ps at global route | run 41 ([runs/tile_run67.rst](runs/tile_run67.rst)); runs 39b, 39, 35 and 34 ([runs/tile_run65.rst](runs/tile_run65.rst)) |
| Tile utilization | 52% within 2 points (final database) | 51.4% routed (sign-off: 14,702 um2 of cells and 11,938 um2 of macros over 51,802 um2) | run 50, whole sign-off run |
| SLVT share of cells | at most 28% | tile 24.5%, spine 24.0% after placement | runs 10 and 12 |
| Tile cells | about 100,000 (plan, corrected), sign-off limit 200,000 | 101,238 synthesized (run 60; sign-off's size check passes) | tile run 60 |
| Spine cells | about 16,000 | 16,602 placed (30,569 with the west repeaters, buffers and taps, run 22) | runs 10 and 22 |
| Tile setup slack after the clock tree (flow estimate) | 0 ps | run 67 (current RTL, commit ad6806d): -37.5 ps after the tree's repair, -47.7 ps at global route after repair (4 endpoints, the twiddle generator's correction product), routed -20.2 ps at one endpoint before its ECO stage and -4.0 ps after the ECO's repair (flow's extraction); run 65 (RTL of commit 7258ddf): -24.5 ps after the tree's repair, -37.4 ps at global route after repair (87 endpoints), -39.1 ps at the end of that stage, hold +3.1 ps; routed -14.0 ps before its ECO stage (flow's extraction); run 60: +0.6 ps after the tree's repair, -25.1 ps at global route after repair (8 endpoints), hold met; run 57: -20.4 ps, -54.7 ps, routed -22.3 ps, -22.7 ps after one ECO pass | [runs/tile_run67.rst](runs/tile_run67.rst); runs 65, 60 and 57 ([runs/tile_run65.rst](runs/tile_run65.rst), [runs/tile_run60.rst](runs/tile_run60.rst)) |
| Tile clock spread at the flops (slow corner) | none set; port registers within 44.4 ps of the mean (sign-off) | run 60: every port register within the window at every corner (sign-off `clocks`, routed); run 57e: 30 of 2,168 outside | run 60 whole sign-off run |
| Tile hold buffers | under 1,500 | run 67 (current RTL, -min budget 30 ps): 1,662 (10 at placement, 1,649 after the tree, 3 at global route), none in its ECO stage's repair; run 65 (RTL of commit 7258ddf): 2,216 (2,187 after the tree, 14 at global route, 15 in its ECO stage); run 60: 2,244 (1,696 after the tree, 548 at global route); run 57: 1,809 | run 67; runs 65, 60 and 57 |
| Tile detailed route | about 1 h and under 28 GB | run 67 (current RTL): 1 h 9 min 4 s at 11 threads, 43.3 GB, 0 violations after 5 passes (27,614, 3,622, 1,964, 64, 0), 765,032 um; run 65 (RTL of commit 7258ddf, resistance-aware global route): 1 h 27 min 34 s at 10 threads, 41.4 GB, 0 violations after 7 passes (27,668, 3,424, 2,163, 81, 17, 17, 0), 756,116 um; run 62: 1 h 12 min at 10 threads, 41.4 GB, 0 violations after 7 passes from a global route with 16 gcells of overflow (run 61 the same passes in 1 h 23 min beside other runs); run 60: 1 h 25 min at 8 threads, 38.0 GiB, 0 violations after 8 iterations (this machine); run 57: 1 h 36 min at 10 threads, 37.8 GiB | run 67; runs 65, 62, 60 and 57 ([runs/tile_run65.rst](runs/tile_run65.rst)) |
| `make signoff` from an empty build | within about 6.5 h, top DRC included | not yet run whole; the tile took 2 h 47 min of timed steps to its routed database and views (run 60, this machine), the top 23 min to global route beside it | open |
| Core clock at SS, 0.63 V, 100 C, every mode, extracted | 888.9 ps | RTL of commit 7258ddf: tile 62e2 (whole sign-off run, [runs/tile_run62.rst](runs/tile_run62.rst)) setup -113.9 ps at SS in func and mbist, hold -4.8 ps at FF, two pins over the slew limit; tile run 65 (repair at global route, resistance-aware layers) routed reads -14.0 ps at SS before its ECO stage and -4.4 ps after the ECO's repair, with the flow's extraction, and has no sign-off run yet; top run 39b is routed on its tree views without an ECO stage or sign-off ([runs/tile_run65.rst](runs/tile_run65.rst)). RTL before commit 7258ddf: tile run 60e1 (sign-off, after its ECO against top run 35's port budgets): setup -29.6 ps at SS in mbist (128 endpoints, TNS -1,765 ps, `bist_start` into `u_mbist/first_fail`), -14.8 ps in func (3 endpoints), met at TT, FF and in shift; hold met in every mode at every corner (+2.1 ps). Top run 35e (sign-off, after its ECO on run 60e1's views): setup -11.3 ps at SS at one endpoint (pair 3's ingress station into `u_tile6/din_valid`, func and mbist), hold met everywhere (+5.5 ps at FF). Earlier: tile run 60 before its ECO -24.4 ps, top run 35 -96.6 ps, tile run 57e -22.7 ps, top run 34 -53.9 ps | runs 60e1 and 35e whole sign-off runs ([runs/tile_run60e.rst](runs/tile_run60e.rst)) |
| Static IR drop | 1.0% tile, 2.0% top | tile: sign-off's ir passes on run 60e1; fed only at the top's M7 landings, as in the top, 0.81% (VDD) / 0.72% (VSS) on routed run 60e1 (`make tile-ir-landings`, run 58's grid, an estimate; run 57's coarser grid read 1.71% / 1.74%). Top run 35, fed at the plan's bumps (891 points a rail): 0.93% (VDD) and 1.05% (VSS), sign-off's ir; top run 34, fed over the whole M9 straps: 0.84% (VDD) and 0.92% (VSS), sign-off's check with each tile's current drawn at the M7 landings that its view states (tile power 157.1 mW from its own run, on fakeram views: an estimate) | run 34 whole sign-off run; [runs/top_supply_symmetry.rst](runs/top_supply_symmetry.rst) |
| DRC (the flow's KLayout deck, judged by sign-off) | no marker beyond those that stock blocks have | tile run 60e1 passes; top run 35e passes, 981 of 4,905 windows, 613,601 markers in 17 rules that stock blocks break too (not judged), none in any other rule, 2 h 19 min at `-j 6` (13 min of it cutting the 240.7 MB GDS into windows); top run 34 passed the same way | runs 60e1 and 35e, whole sign-off runs |
| LVS (metal and vias traced to every pin) | clean | tile run 60e1 and top run 35e pass (macros and tiles as black boxes) | sign-off |
| Slew at every pin (Liberty limit 320 ps) | none over | tile run 60e1: none at any corner (sign-off); top run 35e: none (sign-off, tile views); flat, with both levels' netlists: 15 pins at SS at the tile boundary, worst 368.7 ps at a buffer of pair 2's egress station behind a tile output, and tile hold buffers behind tile inputs up to 342.0 ps | sign-off of runs 60e1 and 35e, `make flat-timing` |
| Flat timing across both levels, extracted | reported | tile run 60e1 with top run 35e, func: setup -15.8 ps at SS (tile 6's ingress `beat_last`; the tiles' lane multiplier -14.8 ps), hold met (+7.2 ps at SS, +5.4 ps at FF), setup met at FF (+165.7 ps); the tile alone gives its sign-off's figures (func -14.8 ps, mbist -30.9 ps, shift met) | `make flat-timing` ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| Scan chains | 16 per tile, 8 in the spine, within 10% | tile 16 chains of 698 to 699 flops (0.1%), spine 8 of 413 to 414 (0.2%); shift simulation passes through all 136 chains of the final netlists of top run 35e and tile run 60e1, and all 16 of tile run 60e1 alone, with `mbist_mode` held and watched at every tile pin | [runs/scan_shift.rst](runs/scan_shift.rst) |
| Control outputs known after reset (four-state) | no X or Z | none in 968 `clk` and 214 `ring_clk` cycles | [runs/fourstate.rst](runs/fourstate.rst) |
| Port to tile and tile to port | at most 3 cycles | 3 and 3 (placed tile, trial top netlist); every egress beat, section headers included, within 3 edges of its tile's output register (RTL with stand-in tiles, and the bench's `workload` and `backpressure` runs) | `make port-stages`, `make -f tb/bench.mk latency` |
| Data macro read to engine input register | one cycle | 12 of 12 macros, no register or BIST mux between | `make macro-read` |

## Closed and open

Closed so far:

- Interface specification, plan, engine notes and design review (R1 to R18 closed, each with the
  run or test that covers it; R19 to R25, from the review of the clock trunk and the mirrored
  grid, are open; R19 and R20 are fixed in the tile views and the trim of run 34, R21 in the
  trunk of run 35, and R22 and R23 in the bump sources and the integration notes).
- Bit-exact Python model of the engine and the system, with model tests of the address scheme at
  every length, the twiddle error bound and every IDFT length against double precision.
- RTL of every tile and spine unit at two lanes, bit-exact with the model in all ten bench runs
  at both levels, frozen at commit 5b45f75, with the changes after the freeze listed in
  [runs/rtl_freeze.rst](runs/rtl_freeze.rst) (the address generator's constant bits, the merge
  station of R17, the reset synchronizer of R18). Lane counts 1 and 3 are bit-exact in the
  engine's own bench (`make unit`).
- The throughput goal, measured at the egress port under saturation, and the three-cycle bound
  from each tile's output register to the egress pins on every beat.
- MBIST of all 128 macros with per-macro results, the four-state run, coverage at both levels
  (in CI), and the own scripts for SLVT share, channel widths, port stages, macro reads, scan
  balance, MBIST cycles, clock skew, supply symmetry, tile port budgets, the floorplan (reserved
  M6 tracks on the routed top too) and stage timelines, each failing on its bad input.
- The tile's size against the corrected estimate of 100,000 cells (plan, Size).
- Tile run 60e1 (the RTL of commit 88d2a9c, before the mends of commit 7258ddf, closed against
  the routed top's port budgets): whole sign-off
  run with every check passed but slack, DRC, LVS, electrical (slew and capacitance), clocks,
  gatesim, mutants and ir among them; hold met in every mode at every corner; its drop fed only
  at the top's M7 landings within the tile's 1.0% share (0.81% / 0.72%, an estimate).
- Top run 35e (the same RTL as run 60e1): every sign-off check that ended passes but slack (one endpoint), hold, electrical,
  macros, LVS, ir at the bumps, mutants and gatesim among them.
- Flat timing of both levels (runs 60e1 and 35e) in every mode at both corners: hold met
  everywhere.
- MBIST (all 128 macros, 2,566 cycles, per-macro results with injected faults) on both levels'
  final netlists of runs 60e1 and 35e, and scan shift through all 136 chains of those netlists,
  with mbist_mode held and watched at every tile pin.
- The top's scan chains: the one chain that passes from `ring_clk` to `clk` does so through a
  lockup latch, and no chain ends on a synchronizer's first stage ([runs/scan_shift.rst](runs/scan_shift.rst)).
- Five functional faults of the tile and the ring bridge, mended at their cause in commit
  7258ddf, each with a test that fails before the mend and passes after it, in CI: a section
  header taken at the packer's handshake, stale descriptors dropped for every AxC of a tile,
  pending swaps retired at any FFT end that reaches them, the bridge's response fields kept
  through a core reset, and a tile's ports closed from the first cycle after a reset in MBIST mode.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- Layout of the current RTL (commit ad6806d): tile run 67 is routed (0 violations) and reads
  -20.2 ps at SS at one endpoint before its ECO stage, -4.0 ps after the ECO's repair, with the
  flow's extraction, and hold is met at FF; the ECO stage's route was running when this was written. The worst path, the twiddle generator's
  16 by 8 bit correction product in one stage (804 ps from clock pin to data pin at global
  route, every cell SLVT), needs a pipeline stage or a narrower product in the RTL, which is not
  made; the product in a module of its own and Booth mapping did not shorten it. Top run 41 is at
  global route; its detailed route needs the machine's memory without the tile's route beside it
  (25.6 GB and 43.3 GB against 47 GB). No views, top ECO, sign-off or flat timing exist on this
  RTL. Runs 65 and 66 (the RTL of commit 7258ddf, the butterfly before its adders, a -min budget of
  0 ps) routed too; neither ECO route survived the machine's replacement
  ([runs/tile_run66.rst](runs/tile_run66.rst)).
- Tile (run 60e1, whole sign-off): setup -29.6 ps at SS in mbist on `bist_start` into the MBIST
  collector, whose cells are all SLVT already, and -14.8 ps in func (`ulsc_tile:slack`). The
  ECO's repair reaches 0.0 ps, but the installed router lays the whole tile again after any ECO
  (run 60e1: every net's track assignment, 38 minutes, 41.9 GB) and moved it; a second pass with
  a 20 ps margin reached only -9.6 ps by sizing, since buffering fails on routed nets. The
  `bist_start` path needs a shorter wire from the spine's MBIST controller or a register at the
  tile input. Five attempts are recorded (runs 50, 51, 57e, 60, 60e1).
- Top (run 35e, sign-off's timing checks): setup -11.3 ps at SS at `u_tile6/din_valid` from pair
  3's ingress station (`ulsc_top:slack`), the one endpoint left of run 35's seven (-96.6 ps).
  Its whole sign-off run passes DRC, LVS, ir and mutants; routing went unjudged (its rule step
  was killed for memory). The top cannot sign off while the tile is open (sign-off's levels check).
- Tile port budgets: the tile now closes against the budgets of routed top run 35
  (`constraints/ulsc_tile.budgets.sdc`), and the top's tile-input misses fell from seven to one.
  The tile's own misses against them are the `ulsc_tile:slack` row (`tile_budgets`).
- Flat timing (tile 60e1 with top 35e): func at SS -15.8 ps, hold met at both corners; 15 pins at
  the tile boundary over the slew limit, up to 368.7 ps, which neither level's sign-off sees
  (`flat_timing`); the mbist and shift sessions of the whole subsystem are in the record.
- Top static drop fed at the bumps: sign-off reads 0.93% / 1.05% on routed run 35 and our own
  analysis 1.73% / 1.72%, both against 2.0% and both estimates on the fakeram views. The VSS bump
  columns cannot mirror about the spine's axis, which costs the east tiles 4.3 to 4.6 mV more
  than the west ones.
- Hand-off: the views were written and read back once as a user would, and gave the top's
  sign-off figures ([runs/handoff_trial.rst](runs/handoff_trial.rst)). `make handoff` now also
  writes the top's own LEF and Liberty (`flow/scripts/top_abstract.tcl`), not yet run; the
  release run is not made.
- Build time (the project's own aims, not sign-off's): the tile's detailed route takes 1 h 9 min
  and 43.3 GB at 11 threads (run 67) against about an hour and 28 GB, each ECO route of the tile
  lays the whole tile again, the tile has 1,662 hold buffers against 1,500 (run 67), and `make
  signoff` from an empty build has not been run whole: run 67 took 3 h 20 min from an empty build
  to its routed tile, and the top's route cannot run beside the tile's for memory. CI took 25 min 23 s on its landing of commit c404198 and 29 min in a trial on this machine beside two
  flow runs ([runs/ci_path.rst](runs/ci_path.rst)), and both benches now take 133 and 140 s against
  the sign-off's 40 s.
- Mutant survivors besides those proved (`make formal`) are argued harmless from the RTL
  (doc/verification.rst), not proved. The top catches 27 of 30 against its bar of 26 on commit
  ad6806d (26 before it).
- At three lanes the engine runs at the two-lane rate, so nine AxC a tile would miss the rate.
  A tile's own control port also takes the local AxC from header bits [27:25] only, so at three
  lanes no message can name local AxC 8 (found by reading the RTL; at the top there are at most
  six AxC a tile).
- Nothing here is signed off.

## Running

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), SymbiYosys with Yosys's ABC,
OpenSTA, Verilator, Icarus Verilog, and Python 3 with NumPy and pytest.

```sh
make test                                  # what CI runs (.ci/run)
make formal                                # proof that the ring node's read word is loaded before it is read
make unit-ci                               # ring bench with its core reset sweeps, the tile's unit and deadline benches (in CI)
make -f tb/bench.mk run TEST=workload      # one bench run
make tile-place                            # tile through detailed placement
make top-place                             # top through placement
make check-floorplan-top check-floorplan-top-bad   # the placed top against its floorplan targets, and one wire on a reserved M6 track
make tile-final top-final                  # both levels to GDS (the top runs beside the tile under make -j2)
make tile-eco top-eco                      # ECO of a routed level, in its own flow variant
make clock-skew CLOCK_SKEW_ODB=...         # insertion delay and skew of a level's database
make layout-map-tile LAYOUT_TILE_RUN=57     # layout picture of a level's database in doc/images (also layout-map-top)
make timeline-tile timeline-top             # wall time, threads and peak memory of each flow step, as an RST table
make signoff                               # both levels side by side, then the top's whole sign-off, flat timing, own scripts, scan shift
make tile-budgets handoff                  # per-tile port budgets from the top, and the hand-off views in build/handoff
make top-ir top-ir-bad                     # top static drop, fed at the bumps, to the tiles' supply pin shapes, and its bad case
make check-bump-sources check-bump-sources-bad   # sign-off's bump sources against the floorplan plan, and one moved column
make tile-ir-landings                      # tile static drop fed only at the top's M7 landings
make targets-bad scan-shift-bad clock-skew-bad timeline-bad   # each own script fails on its bad input
```

`build/` holds every result and may be a link to a cache folder. Documents are in `doc/`
(plan, interface specification, engine notes, ring notes, model, verification, integration and
the design review), and the run table and records in `runs/`.
