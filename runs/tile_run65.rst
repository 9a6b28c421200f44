Tile run 65 and top run 39: global route with resistance-aware layer assignment
=================================================================================

The machine had been replaced again, and the build folder with tile run 64 and top run 38 was
gone. Runs 65 and 39 build both levels again from synthesis on the RTL of commit 7258ddf, with
the flow of runs 64 and 38 and the hold repair at the tile's global route in one call again
(commit b975a37), from a clean worktree at 8 threads for the tile and 4 for the top::

  make -j2 tile-cts top-grt BUILD=... THREADS=8 TOP_THREADS=4

Both trees took 1 h 9 min from the empty build. Every figure up to the tree repeats runs 64 and
38 to the picosecond: the tile -17.2 ps after the placement repair, -24.5 ps after the tree's
repair with hold -41.1 ps to its margin and 2,187 hold buffers; the top -13.7 ps after its tree's
repair, and at global route -53.5 ps after the repair at the core reset synchronizer's first
stage (``u_reset_sync/u_core/first_stage``), hold +19.2 ps with 38 hold buffers.

The top's reset bound
---------------------

The bound of ``rst_n`` and ``ring_rst_n`` (``ulsc_top.sdc``, asynchronous resets) is one core
period from the input delay's reference register at the spine's mean clock arrival, 729.2 ps at
SS after the tree. A probe on run 39's global route (global route parasitics, SS) shows where
the rest goes::

    730.15  input external delay (reference register at 729.15 ps, 1 ps budget)
     42.93  rst_n (in), 15.0 fF
     32.93  west_rst_n_0/Y (BUFx12f SLVT)      held repeater at x = 67.4 um
     53.07  west_rst_n_1/Y (BUFx12f SLVT)      at 137.5 um
     46.15  west_rst_n_2/Y (BUFx6f SLVT)       at 206.2 um, the spine's end of the opening
     18.51  u_reset_sync/u_core/_6_/Y (AND2x4)
    923.90  arrival against 870.44 required: -53.5 ps

The global router had laid all three held wires on M2 (69 to 70 um each), the most resistive
routing layer (46 ohm/um in the flow's estimate, against 12 ohm/um on M6): the repeaters were
already SLVT and sized up, so the wire's resistance, not the drive, set the delay. Two ways were
tried.

.. list-table:: Top run 39: the reset bound
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 39a (commit 2e95b7d, taken back in 0e8b446)
     - only the four synchronizers' first stages held beside the reset pins, the pins without
       repeaters; second stages and everything else placed freely; placement again from run
       39's floorplan at 4 threads
     - the pins reached their first stages in 47.3 ps (181.0 ps in run 39), but the rest of the
       placement came out different: -297.7 ps at ideal clocks and placement parasitics (TNS
       -188,771.7 ps, pair 0's egress station and ``eg_data``) against +12.1 ps in run 39, after
       3,513 buffers of the placement's design repair against 3,026. Stopped at placement.
   * - 39b (commit 88d32f7)
     - global route with resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE``), on run
       39's tree
     - the held reset wires run on M6 (M4 for ``ring_rst_n``), each repeater stage 24 to 30 ps;
       before the repair -4.3 ps at 9 endpoints (run 39: -55.1 ps at 436), after it +0.5 ps
       setup (4 cells resized, 3 buffers) and +20.0 ps hold to its 20 ps margin (92 hold
       buffers); no overflow (7.61% of the tracks), 655,101 um of wire; 5 min 9 s

Attempt 39a is the third placement of the synchronizers at the pins, after 37a and 37b
(``runs/tile_run62.rst``), and like them it changed the whole placement for the worse. Attempt
39b keeps run 39's placement and tree and changes only the layers. It is the top's global route
from here on, and the flow uses the same setting for the tile's global route and for the ECO
stage's incremental route (commit 88d32f7).

Top run 39b's detailed route, from that global route at 5 threads beside the tile's global
route: 42 min 40 s, 25.6 GB peak, 0 violations after seven passes (6,899, 831, 565, 24, 8, 8,
0), 613,749 um of wire. Run 38's took 1 h 30 min beside the same stage.

Global route of the tile
------------------------

The tile's global route (``make -o tile-cts tile-grt``, 10 threads) was started again with the
resistance-aware setting once 39b had shown its effect, 12 minutes after the first start. Against
runs 63 and 64, which had the same tree:

.. list-table:: Tile run 65 at global route (the flow's figures, setup at SS)
   :header-rows: 1

   * - Step
     - Run 65 (resistance-aware)
     - Runs 63 and 64
   * - global route
     - 16 gcells over by one track after thirty rounds, accepted (M5 13, M6 2, M4 1); 943,332 um;
       19 min 56 s
     - the same 16 gcells; 943,285 um; 23 min
   * - before the repair
     - -92.7 ps, 694 endpoints
     - -102.9 ps, 762 endpoints
   * - setup repair
     - -37.4 ps, 87 endpoints, TNS -846.8 ps (352 buffers, 1,323 resized, 1,019 of them
       threshold swaps, 11 clones, 221 pin swaps); the worst a butterfly term register,
       ``u_engine/u_butterfly/term_imag[2][21]``
     - -37.6 ps, 308 endpoints, TNS -2,786.7 ps
   * - hold repair (12 ps margin)
     - 928 endpoints found; +3.1 ps at ``u_ingress/beat_data[30]``, margin not reached
       (RSZ-0064); the twiddle scan input of run 64 stood at -31.3 ps for hundreds of passes
       and was met in the end
     - run 63: +0.2 ps; run 64 (40 passes after a separate setup call): -44.9 ps
   * - repair call
     - 4,403 s
     - run 63: about an hour; run 64: 2,006 s setup and 4,417 s hold
   * - end of the stage
     - -39.1 ps
     - -39.2 ps
   * - stage
     - 1 h 36 min 39 s, 3.7 GB
     - run 63: 2 h 2 min; run 64: 2 h 30 min 44 s

Resistance-aware layers took the tile's worst slack before the repair up by 10 ps and left a
third of the endpoints and TNS after it. The worst slack after the repair stays where it was,
at a butterfly term register, where the tree's repair also ended (``term_real[3][23]``); that
path was not read at this stage.

Detailed route of the tile
--------------------------

From the global route with its 16 gcells of single-track overflow, at 10 threads, alone on the
machine (``make -o tile-grt tile-final``): 1 h 27 min 34 s, 41.4 GB peak, 0 violations after
seven passes (27,668, 3,424, 2,163, 81, 17, 17, 0), 756,116 um of wire; the finish stage took
another 7 minutes, and its views of the tree were written again on the way. The picture is
``doc/images/ulsc_tile_run65.png`` (``make layout-map-tile LAYOUT_TILE_RUN=65`` on the routed
database, 110,068 cells).

ECO stage of the tile (65e)
---------------------------

``make -o tile-final tile-eco`` at 8 threads on the routed tile, with the flow's own extraction
(no sign-off parasitics exist for this database), the func SDC and the committed budgets. Its
figures, slow corner setup and fast corner hold (``ECO ...`` lines of its log), against run 62's
ECO stage on the same RTL without the repair at global route and without resistance-aware
layers::

  ECO before       slow  WNS    -14.02  TNS    -100.05  worst hold      8.84
  ECO before       fast                                  worst hold     -5.26  hold TNS  -16.49
  ECO repaired     slow  WNS     -4.39  TNS      -4.62  worst hold     11.18
  ECO repaired     fast                                  worst hold     -3.65  hold TNS  -28.44

  run 62e1:
  ECO before       slow  WNS   -139.36  TNS   -3263.49
  ECO repaired     slow  WNS     -3.25  TNS      -3.25  worst hold      3.47

The routed tile before any ECO is thus within 14 ps of setup at SS (214 endpoints, the worst
``u_engine/u_butterfly/p2_imag[22]``) where run 62's was 139 ps short. The setup repair resized
159 cells (97 threshold swaps), swapped pins on 69 and cloned 2, and left -4.4 ps at the same
butterfly register. The hold repair found 45 endpoints and inserted 15 buffers; the ingress data
inputs (``u_ingress/beat_data``) stay short at FF, since padding them would cost the setup their
budgets leave (13 pads on 30 inputs, the rest held back by setup: -3.6 ps at ``beat_data[6]``
with 28.4 ps of setup). The placement step moved 28 cells and touched 310 nets, and the stage
then routes the tile again.

The stage's detailed route read 1,395 violations after its first pass and 313 after its second,
then stopped with DRT-1231 (no access point at ``u_engine/u_phase/pair_sum[0][7]``'s scan input,
net28244), which the stage meets by destroying that net's wires and routing again from its
checkpoint in a new session (``6_eco_resume1.log``). That session was running when this record
was closed; its routed figures are not in it.

Open
----

- The ECO stage's route, the tile's sign-off run and views, the top's finish and ECO stages on
  those views, the top's sign-off run and flat timing on these runs.
- The ingress data inputs keep up to 3.7 ps of hold short at FF after the ECO's repair, with the
  flow's extraction: a pad needs 30 ps of setup at SS, and their budgets leave 20.5 to 29.0 ps.
- The worst setup left after the ECO's repair is a butterfly product register
  (``u_engine/u_butterfly/p2_imag[22]``, -4.4 ps); the path was not read.
