Tile run 58 to global route: twiddle unfolding, a denser grid and cell padding
==============================================================================

Run 58 prepares the tile's rebuild. It builds the tile from an empty build folder with three
changes, each made at a figure read on run 57, and stops at global route. It ran at 4 threads
from synthesis to global route (run 57: 8), since a detailed route of the top held most of the
machine.

- RTL (commit a995cc7, ``runs/rtl_freeze.rst``). The twiddle generator applies the octant's swap
  and signs at its table entry register, so its last stage is a sum of three registers. The
  engine's first read of a pass waits on a registered ``drained`` flag. Sign-off of run 57e read
  -22.7 ps from ``octant_3[0]`` to ``coefficient_real[15]`` and -8.2 ps from ``inflight[1]`` to
  ``u_queue/data[5]``.
- Supply grid (commit 92705a8). M5 strap pairs every 2.7 um instead of 5.4 um, and the M6 strap
  pair in every fourth group of tracks instead of every eighth. Fed only at the top's M7
  landings, run 57's grid misses the tile's 1.0% share.
- One free site on each side of every cell in detailed placement
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``). Run 57's router met 26,019 violations in its
  first iteration, 18,137 of them on M2 (8,991 end-of-line keep-outs) and 5,622 on M3.

Supply grid
-----------

The trials redrew the grid on a copy of run 57's tree database with the changed scripts and ran
``make tile-ir-landings`` on it (vectorless power scaled to the sign-off's 155.5 mW, so every
figure is an estimate). The first trial, with the grid unchanged, read 1.34% fed over the whole
straps where the record of the landing view read 1.09% on the same database. The difference is
the cells' supply pins. 13,665 cells of run 57's tree (9,019 placement buffers, 1,656 hold
buffers, and the tree's buffers) had no connection to VDD or VSS, since the flow connects them
only later, and a cell without one draws no current in the analysis. The script now connects
every cell first, and run 57's figure at the landings becomes 1.71% / 1.74% instead of 1.42% /
1.43%.

.. list-table:: Drop on run 57's tree, VDD / VSS, every cell connected
   :header-rows: 1

   * - Trial
     - M5 pairs
     - M6 pairs
     - Whole straps
     - At the landings
   * - A, run 57's grid
     - 0.12 um every 5.4 um
     - every eighth group
     - 1.34% / 1.32%
     - 1.71% / 1.74%
   * - B
     - 0.12 um every 5.4 um
     - every fourth group
     - 1.21% / 1.16%
     - 1.43% / 1.45%
   * - F
     - 0.12 um every 5.4 um
     - every second group
     - 1.14% / 1.08%
     - 1.27% / 1.26%
   * - C
     - 0.216 um every 5.4 um
     - every fourth group
     - 1.03% / not read
     - not read
   * - G
     - 0.12 um every 2.7 um
     - every eighth group
     - 0.70% / 0.72%
     - 0.96% / not read
   * - D, chosen
     - 0.12 um every 2.7 um
     - every fourth group
     - 0.61% / 0.63%
     - 0.77% / 0.83%

Trials C and G and the first run of D were stopped by the kernel for lack of memory while the
top's route ran. D was run again whole, and C and G were not. Most of the drop lies below M6,
since fed over the whole straps the tile still read 1.34%: only the denser M5 moves that part
much, and the M6 straps add the stretch from the landings.

On run 58's own placed database (``3_place.odb``, after the placement repair), with the grid of
D:

.. code-block:: text

   TILE_IR straps VDD worst drop 3.86 mV (0.55%) at u_engine/g_lane\[0\].u_multiplier/_16523_ at (72.5490, 25.1100)
   TILE_IR straps VSS worst drop 4.34 mV (0.62%) at u_engine/g_lane\[0\].u_multiplier/_11424_ at (66.6630, 42.6600)
   TILE_IR VDD: 329 M6 straps, 21 M7 straps of step 4.992 um
   TILE_IR VSS: 330 M6 straps, 20 M7 straps of step 4.992 um
   TILE_IR landings VDD worst drop 5.68 mV (0.81%) at u_engine/g_lane\[1\].u_multiplier/place14686 at (39.2310, 99.0900)
   TILE_IR landings VSS worst drop 5.75 mV (0.82%) at u_engine/g_lane\[0\].u_multiplier/_15634_ at (72.2250, 23.7600)
   TILE_IR PASS against 1.0%: 0.82% with the tile fed at the M7 landings

The floorplan check passes on the placed database (``scripts/check_floorplan.py``: 0 of 50,990
M6 shapes on or next to a reserved track). The floorplan draws 49,672 VIA56 cuts (run 57:
12,310), and pdngen leaves 548 M4-to-M5 crossings on the macros without a cut (run 57: 330).
The tile's view now states 6,909 VDD and 6,600 VSS pin shapes at the landings (329 and 330
straps, 0.768 um apart).

The grid costs routing resources. The global router's resources before its own derating:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 57
     - Run 58
     - Change
   * - M3
     - 1,857,503
     - 1,778,687
     - -4.2%
   * - M5
     - 1,565,655
     - 1,462,434
     - -6.6%
   * - M6
     - 818,601
     - 694,722
     - -15.1%

Global route ends without overflow, after 27 extra iterations against run 57's 11 (16 min at 4
threads against 6 min at 8). Usage reads 38.5% on M2, 44.4% on M3 and 14.6% on M6 (run 57:
37.9%, 42.1%, 10.5%), and the wire is 3.9% longer (944,707 um against 905,587 um).

Cell padding
------------

Detailed placement with the padding moved cells by 27,311 um in all (run 57: 22,937 um), 0.3 um
on average and 16.1 um at most, and raised the wire length by 4% (run 57: 3%). It failed no
cell. Its effect on the router's first iteration is what it was made for, and it is not measured
here, since no detailed route was run.

Timing
------

.. list-table:: Flow's figures at the slow corner, from each stage's metrics and, for the tree and before the repair at global route, the repair's own table (run 57 at 8 threads, run 58 at 4)
   :header-rows: 1

   * - Stage
     - Run 57
     - Run 58
   * - synthesis
     - 100,253 cells, 24,202.3 um2
     - 99,254 cells, 24,098.8 um2
   * - detailed placement, before repair
     - -203.6 ps, TNS -16,188 ps
     - -337.0 ps, TNS -34,425 ps
   * - placement repair
     - -16.4 ps, TNS -176.1 ps
     - -60.3 ps, TNS -474.5 ps (``difference_sum_imag[21]`` in the butterfly)
   * - tree and its repair
     - -20.4 ps, hold -21.6 ps left, 1,647 hold buffers
     - -19.7 ps, hold -43.2 ps left, 1,677 hold buffers
   * - global route, before repair
     - -203.1 ps
     - -211.9 ps (``u_engine/magnitude[2]``)
   * - global route, after repair
     - -55.9 ps, TNS -2,164 ps, hold +2.7 ps, 681 hold buffers
     - -129.0 ps, TNS -6,602 ps, hold -9.5 ps, 493 hold buffers
   * - cells and utilization at global route
     - 113,320, 50.7%
     - 113,774, 50.8%

Run 58 is worse than run 57 at global route. The twiddle's last stage is no longer where it
fails. Its worst path now starts at a product register (``imag_high_3[5]``), and the queue's
paths from the in-flight count are gone from the list. What fails is the wire between the
twiddle generators and the lanes:

.. code-block:: text

   Startpoint: u_engine/g_twiddle[0].u_twiddle/coefficient_real[17]$_DFF_P_
   Endpoint: u_engine/g_lane[0].u_multiplier/ir_high[18]$_DFF_P_
        3   40.73  178.66   59.24  712.01 v u_engine/g_lane[0].u_multiplier/_09836_/Y (XNOR2x2_ASAP7_75t_SL)
                  317.71   97.26  809.27 v u_engine/g_lane[0].u_multiplier/_09890_/A (XOR2x2_ASAP7_75t_SL)
        2   27.92  162.35   56.91 1090.26 ^ u_engine/g_lane[0].u_multiplier/_10429_/Y (AO31x2_ASAP7_75t_SL)
                  244.52   67.66 1157.92 ^ u_engine/g_lane[0].u_multiplier/_10430_/A (AND3x1_ASAP7_75t_SL)
                                -129.00   slack (VIOLATED)

The two long nets span 42.2 um and 58.7 um across the middle macro column (x 81 to 140 um). Both
runs' global placement put the twiddle generators east of that column, beside their tables, and
the multipliers west of it, beside the data macros, with part of lane 0's multiplier east of it
(1,700 cells in run 57, 2,326 in run 58). In run 58 the second generator also lies far north of
its lane (median y 185 um against 81 um for lane 1's multiplier; run 57: 97 um). With placement
parasitics and the propagated tree on both global-route databases, the worst paths read:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 57
     - Run 58
   * - coefficient registers
     - +3.5 ps (from ``octant_3[0]``)
     - -26.1 ps (from ``imag_high_3[5]``)
   * - multipliers
     - -9.8 ps (from a coefficient register)
     - -34.6 ps (from a coefficient register)
   * - queue data
     - +20.7 ps (from ``inflight[1]``)
     - +38.7 ps
   * - other engine registers
     - -11.2 ps (``job_idft``)
     - -56.1 ps, ``issue_valid`` to ``issue_tag[9]`` through the read decision and the address
       pipeline's hold enable, ending on a repeater that drives 35 fF
   * - butterfly
     - -11.2 ps
     - -16.7 ps

The butterfly, whose RTL is unchanged, also synthesized differently: its worst path reads
817.0 ps in run 58's netlist against 759.6 ps in run 57's (OpenSTA at SS, ideal clock, no
wires), and placement left -60.3 ps on a ripple of 22 majority cells.

Port registers at the tree
--------------------------

Sign-off of run 57e failed its clock check: 30 of the 2,176 port registers lay more than 44.4 ps
(5% of the period) from the registers' mean clock arrival at SS, all of them loads of ``rst_n``:

.. code-block:: text

   port_skew/func/SS/clk  0.07172 ns (at most 0.044445), u_mbist/failed[4]$_SDFFE_PP0P_/CLK at 0.3566,
                          mean 0.2849; 30 of 2176 port registers over

``scripts/clock_skew.tcl`` reads the same figures on run 57e's database with sign-off's SS
parasitics (30 outside, worst 71.7 ps at ``u_mbist/failed[4]``), so we used it, with the func SDC,
for every figure below. It takes each register midway between its early and late arrival, as
sign-off does.

We compared every clock buffer's arrival on run 57's tree (placement estimates) with the routed
run 57e. Of the 1,705 buffer loads whose net stays on one side of the middle macro column, one
arrived 0.1 ps later on average and none more than 6.1 ps later. Of the 14 loads whose net
crosses the column, 7 arrived 18 to 35 ps late, all on the lower three levels of the register tree:

.. code-block:: text

   clkbuf_4_14_0  (123.2,197.4) -> clkbuf_6_56__f (86.5,184.9)   estimate 11.1 ps, routed 46.2 ps
   clkbuf_6_56__f (86.5,184.9)  -> clkbuf_leaf_417 (136.5,185.2) estimate 10.8 ps, routed 37.3 ps

Over the column the macros block M1 to M4, so an east-west wire there can use only M6, where the
straps and the top's reserved tracks leave few tracks. The route guide of ``clknet_4_14_0``
climbs on M5 from y = 205 um to the tile's north edge, crosses there, and comes back down. The
balance script's move of each buffer to the centre of its loads had put ``clkbuf_6_56__f`` at the
column's west edge, with four of its leaves on the east side. ``u_mbist/failed[4]`` was 1.4 ps
from the mean on the tree and 71.7 ps from it routed. Run 58 shows the same at global route
(global-route estimates): one crossing load, ``clkbuf_4_3_0`` behind ``clkbuf_3_1_0``, arrives
52.8 ps later than on the tree, and all 37 port registers outside the window sit below it. The
crossings on the upper levels (three in each run) did not move.

The tree itself left a second cause. In run 58's tree all 28 port registers more than 25 ps from
the mean sat behind useful-skew buffers (83 of the 2,170 port registers had been delayed, the
worst ``u_engine/u_address/butterfly_exponent[11]`` by +35.5 ps).

The fix is in the tree step's scripts:

- ``tile_clock_balance.tcl``: on the lower three levels, each driver takes the side of the column
  where most of its loads lie, and every load on the other side moves to the nearest driver of
  the same level on its own side, before the buffers move to the centre of their loads. The SRAM
  leaf buffers hang on a last-level net of their own side. The column is found from the macros
  that touch neither side of the die.
- ``tile_useful_skew.tcl``: port registers, found by the search that ``clock_skew.tcl`` makes
  (2,170 on run 58's netlist, the same count), are never clocked later.

Run 58b is the tree step and global route of run 58's placed database with these commits, at 4
threads, started from a copy of run 58's work folder (``make do-4_1_cts do-4_cts do-5_1_grt``
in ORFS). Its balance script moved 4 leaves, 3 last-level buffers and 2 buffers of the level
above to their side, and left one crossing on each of the three upper levels. It needed 327
delay buffers (run 58: 156), and the target arrival rose from 334.2 ps to 353.9 ps.

.. list-table:: Port registers against the registers' mean arrival, SS, ``scripts/clock_skew.tcl`` with the func SDC
   :header-rows: 1

   * - Database
     - Offsets
     - Outside 25 ps
     - Outside 44.4 ps
     - Register spread (late)
   * - run 57, tree
     - -17.4 to +61.0 ps
     - 32
     - 7
     - 97.2 ps
   * - run 57e, routed, sign-off's parasitics
     - -23.3 to +71.7 ps
     - 56
     - 30
     - 142.4 ps
   * - run 58, tree
     - -17.4 to +35.5 ps
     - 28
     - 0
     - 117.8 ps
   * - run 58, global route
     - -21.2 to +76.1 ps
     - 57
     - 37
     - 149.7 ps
   * - run 58b, tree
     - -20.5 to +8.6 ps
     - 0
     - 0
     - 121.0 ps
   * - run 58b, global route
     - -24.2 to +22.2 ps
     - 0
     - 0
     - 139.7 ps

At FF (placement estimates) run 58b's tree reads -10.1 to +9.3 ps against run 58's -19.0 to
+21.7 ps. The port registers now sit at the balance target, and the mean lies above them because
useful skew still delays 545 other registers. The earliest are the MBIST result registers at
-20.5 ps, so the margin left for routing is about 24 ps on the early side.

.. list-table:: The flow's own figures at SS (the repair tables, and the stage's metrics after the global route's repair)
   :header-rows: 1

   * - Stage
     - Run 58
     - Run 58b
   * - tree, after its repair
     - setup -19.7 ps, hold -43.2 ps left (``u_phase/phase[18]/SI``), 1,677 hold buffers
     - setup -22.2 ps, hold -40.1 ps left (``u_phase/phase[25]/SI``), 1,809 hold buffers
   * - global route, before repair
     - -211.9 ps
     - -126.9 ps (``u_mbist/mismatch[8]``)
   * - global route, after repair
     - setup -129.0 ps, TNS -6,602 ps, hold -9.5 ps, 493 hold buffers
     - setup -62.1 ps, TNS -1,853 ps, hold +6.9 ps, 702 hold buffers

Fast-corner slew
----------------

Sign-off of run 57e found 8 pins over Liberty's 320 ps slew limit at FF and none at SS. We read
them on run 57e's database with sign-off's FF parasitics. All 8 are loads of one net, ``net25``,
which a single ``TIELOx1`` in the message decoder (``u_sorter/u_decoder/_2362__26``) drives to
66 pins across the descriptor store: XOR and XNOR inputs and the D pins of unused entry bits, over
18 x 36 um, with 86.5 fF at FF. Sign-off's SS reading has no pin of this net over 297.4 ps; why
FF reads higher on the same wire was not looked into. A tie output has no timing arc, so its slew is 0 and every load's slew comes
from the wire alone, up to 327.9 ps at ``_08928_/A``.

.. code-block:: text

   Driver pins
    u_sorter/u_decoder/_2362__26/L output (TIELOx1_ASAP7_75t_L) (198, 172)
   u_sorter/u_store/entry[40]$_DFF_P_/D   slew 321.9/327.7
   u_sorter/u_decoder/_2362__26/L         slew   0.0/  0.0

The floorplan's tie repair inserted 46 ties in run 58 and left this one with its 66 loads (we
take it that the decoder's output port counted as one load, which was not checked in the
tool's source), and repair_design does not buffer a tie's net: run 57e's ECO ran it with sign-off's
FF parasitics loaded and a 5% margin and did not touch ``net25``. A second corner or a larger slew
margin would therefore change nothing. Run 58's global-route database has the same tie with 66
loads (and two more with 12 and 3). The tree step now gives every load of a tie its own tie beside
it (``tile_ties.tcl``, sourced before the tree's repair). In run 58b it split the 3 nets with 78
ties. The worst slew on a tie's net at FF (placement estimates) fell from 128.3 ps on run 58's
tree to 7.5 ps on run 58b's.

Not done and open
-----------------

- No detailed route was run, so the padding is not judged; the figure to compare is the first
  iteration's 26,019 violations of run 57. The denser grid takes 4% of M3 and 15% of M6 from the
  router.
- Setup at global route is -129.0 ps against run 57's -55.9 ps. The coefficient's path from the
  generators to the multipliers crosses the macro column. The register stage on it is made in
  the RTL (see "Coefficient register" below) and waits for a tile run; placing each generator
  with its lane was not tried.
- Hold at global route reads -9.5 ps after repair (run 57: +2.7 ps), and the tree left -43.2 ps
  at ``u_phase/phase[18]``'s scan input.
- The drop figures are estimates on a placed database, with vectorless power; the routed tile's
  analysis waits for the rebuild.

Coefficient register
--------------------

Two RTL changes answer the two worst classes of run 58 at global route. Neither has been placed
yet, so this section gives their cost in cycles, the function checks and the synthesized depth.

- Lane input register (commit 3403798). Each lane registers its coefficient and its sample once
  more, in ``g_lane``, and the multiplier takes both from there. The register is driven from the
  generator's coefficient register with no logic between, so the wire across the macro column
  gets a cycle of its own, and the register can be placed beside the multiplier. The tags, the
  gather, the butterfly locations and the queue load follow one stage later (``tag[8]``,
  ``location[16]``), and the model's ``READ_TO_WRITE`` goes from 17 to 18.
- Hold enable (commit 785d829). The write queue gives ``read_blocked``, formed without
  ``read_valid``: a read must wait when the queue could not take the next butterfly and every
  queued word is in the read bank. The engine's enable becomes
  ``!issue_valid || !(barrier || read_blocked)``, the same function as before. The queue fills
  from slot 0 without gaps, so the fullness test reads slot 6 - r instead of comparing a count.
  No register and no cycle is added.

The path of the second change on run 58's global-route database, with placement parasitics and
the propagated tree (the queue's cells lie between ``place18980`` and ``_07924_``):

.. code-block:: text

     2    1.8   67.6  443.2 v u_engine/u_address/issue_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.5   27.5  506.2 v u_engine/_07897_/Y (AO21x1_ASAP7_75t_SL)
     7    7.5   29.6  598.6 ^ u_engine/u_queue/place18980/Y (BUFx3_ASAP7_75t_SL)
     1    1.5   19.5  758.1 v u_engine/_07924_/Y (NOR2x1_ASAP7_75t_SL)
     3   11.1   54.9  838.6 v u_engine/_10087_/Y (OR2x4_ASAP7_75t_SL)
     6   35.0   86.7 1041.5 v u_engine/u_address/wire26814/Y (BUFx16f_ASAP7_75t_R)
     1    0.7  149.0 1190.5 ^ u_engine/u_address/_6880_/Y (NAND2x1_ASAP7_75t_R)
                                -56.1   slack (VIOLATED)

Cycles
~~~~~~

The stage costs one cycle in each of the 26 passes of the reference symbol. The wait for queued
words at a pass's end shifts by a cycle in some passes, and adds four cycles over the symbol, so
the symbol takes 30 cycles more, not 26.

.. list-table:: Engine model (``model/addressing.py``), engine unit bench and tile bench
   :header-rows: 1

   * - Figure
     - Before (commit a995cc7)
     - After (commit 785d829)
   * - Reference symbol, 2 lanes
     - 9,845
     - 9,875
   * - Six AxC symbols (limit 60,268)
     - 59,070
     - 59,250
   * - Reference symbol, 1 lane (three AxC)
     - 19,098 (57,294)
     - 19,124 (57,372)
   * - Nine AxC at 3 lanes
     - 88,605
     - 88,875
   * - FFT 2048, FFT 1536
     - 6,276, 4,739
     - 6,283, 4,746
   * - Bench ``symbol_cycles`` (limit 60,268)
     - 59,292
     - 59,472
   * - Bench cycles, MBIST cycles
     - 139,360, 2,566
     - 139,734, 2,566

What was run on commit 785d829:

- ``tb/unit/engine/run.sh`` at LANES 1, 2 and 3 (Verilator with random register starts, then
  Icarus): every one of the 60 steps is bit-exact in both simulators, and every cycle count equals
  the model's. The three-lane run fails its own rate bound (88,875 cycles for nine AxC), as
  before. The lane register alone (commit 3403798) gave the same lines.
- ``make -C tb/unit/tile all``: the five benches pass.
- ``make model-test``: 236 tests pass; ``test_reference_symbol_budget`` prints 9,875 cycles and
  59,250 for six AxC.
- ``signoff run signoff/ulsc_tile.toml --only bench,coverage,design --out ... -j 4`` (3 min 14 s):
  design 14 of 14, the 13 bench runs pass (120 s of runs), coverage 100% of lines and branches.
  The stale flood of ``errors`` still meets the sweep: the descriptor store's branch for a stale
  drop and a sweep kill in one cycle is reached twice in that run's coverage.
- ``signoff run signoff/ulsc_tile.toml --only mutants --out ... -j 4`` (23 min): passes with 29
  of 30 and 19 of 20 caught. Survivors 17 (the ring node's read word, proved equivalent by ``make
  formal``) and 92 (``job_controller``'s ``match_ready`` stuck at 1) are those of the previous
  runs. No mutant fell in the new registers or the queue's new decode.

Synthesis
~~~~~~~~~

We ran the flow's synthesis (``do-yosys-canonicalize do-yosys``, 7 min 47 s) on commit 785d829
into a build folder of its own and timed both netlists in OpenSTA at SS with the flow's SDC, an
ideal clock and no wires. The figures show the depth of the logic, not what placement will read.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 58 (commit a995cc7)
     - Commit 785d829
   * - Multiplier half products (``*_high``)
     - 764.9 ps, 22 cells, from ``g_twiddle[0].u_twiddle/coefficient_imag[12]``
     - 764.9 ps, 22 cells, from ``g_lane[0].sine[12]``
   * - Lane input registers
     -
     - 65.2 ps, 2 cells, from ``coefficient_real[0]``
   * - Coefficient registers
     - 683.7 ps, 21 cells, from ``real_low_3[15]``
     - 765.0 ps, 24 cells, from ``real_low_3[10]``
   * - ``issue_tag``
     - 630.6 ps, 18 cells, from ``u_queue/valid[3]``
     - 549.6 ps, 14 cells, from ``pass_radix[1]``
   * - ``issue_tag`` from ``issue_valid``
     - 591.8 ps, 18 cells
     - 305.4 ps, 7 cells
   * - Phase registers (``u_phase``)
     - 661.7 ps, 18 cells, from ``u_queue/valid[3]``
     - 604.6 ps, 14 cells, from ``pass_radix[2]``
   * - Butterfly
     - 825.3 ps, 26 cells
     - 803.8 ps, 23 cells
   * - Tile
     - 99,254 cells, 24,098.8 um2
     - 101,254 cells, 24,286.7 um2

What the stage bought before placement: the multiplier's logic is the same 764.9 ps, but it now
starts at registers of its own lane. In run 58 the two long nets of the failing path (97.3 ps and
67.7 ps of wire) lay inside lane 0's multiplier, part of which was placed east of the column
beside the generator that fed it. The crossing now lies on the path into the lane register,
65.2 ps of logic with 780 ps left. Whether the placer then keeps the whole multiplier west of
the column is seen only at placement. The hold enable no longer waits for ``issue_valid`` and
the barrier to pass the queue's slot selection, and the worst path into ``issue_tag`` is 81 ps
shorter.

The generator's RTL did not change, yet its mapping did (5,504 cells against 5,473 in
``g_twiddle[0]``). Its coefficient registers read 81 ps deeper, and its worst path, a correction
product (``imag_low_3[22]``, 802.3 ps), is the tile's worst in this netlist (run 58: 723.8 ps at
``real_low_3``). The butterfly moved 21.5 ps the other way. Run 58 showed the same variation in
the butterfly with its RTL unchanged.

Open after this change:

- Neither change is placed. Whether the placer puts the lane register beside the multiplier,
  and what the enable path reads after placement and repair, waits for the next tile run.
- The generator's correction products are the deepest logic of this synthesis, with 42.5 ps of
  ideal slack and no wires.
- Not run on the new RTL: gate-level runs, equivalence, the ``rtl`` check, the top's sign-off
  configuration and every layout check.

- Run 58b's setup at global route (-62.1 ps against -129.0 ps) is not attributed: its paths were
  not read. Its global route took 28 extra iterations (run 58: 27), and the machine was loaded
  (1 h 08 min for the step).
- Run 58b was taken to global route only. Whether the port registers stay inside 44.4 ps routed,
  with sign-off's parasitics, is first seen on run 59. The crossings left on the three upper
  levels did not move in runs 57 and 58, but nothing holds them to it.
- Run 58b's tree is 20 ps later than run 58's and took 132 more hold buffers at the tree.
- The hold miss at ``phase[18]``'s scan input (run 58, -43.5 ps at FF on the tree database) is a
  scan link from ``u_sorter/u_store/entry[702]``, clocked behind an entry gate at 167.7 ps, to a
  register that useful skew delayed by three buffers to 254.2 ps. Useful skew reads the hold
  slack at the D pin only. Run 58b leaves the same kind of miss at ``phase[25]`` (-40.1 ps). Guarding
  the scan input as well was not tried.
