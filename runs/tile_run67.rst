Tile run 67 and top run 41: the butterfly's adders and a -min budget at the tile inputs
=========================================================================================

The machine had been replaced again, and the build folder with tile run 66 (routed, its ECO stage
routing) and top run 40 (routed) was gone. Before both levels were built again from synthesis,
the two causes that tile run 66's record left for the next layout were taken up: the butterfly's
logic depth at SS and the tile's -min input budget. Runs 67 and 41 build commit ad6806d (the RTL
of commit 7258ddf with the butterfly below, the tile constraints with the -min budget, the flow
of runs 66 and 40) from an empty build, from a clean worktree::

  make -j2 tile-cts top-grt BUILD=... THREADS=10 TOP_THREADS=4
  make -o tile-cts tile-grt BUILD=... THREADS=10       # once the tile's tree was done, beside the top
  make -o tile-cts -o tile-abstract-tree -o top-grt top-route BUILD=... TOP_THREADS=4   # beside
  make -o tile-grt tile-final BUILD=... THREADS=11
  make -o tile-final tile-eco BUILD=... THREADS=14 SKIP_REPORT_METRICS=1

The thread counts differ from runs 66 and 40 (the tile 10 threads to its global route, 11 for the
detailed route and 14 for the ECO stage), so no figure here is a repeat of theirs.

The butterfly's adders
----------------------

Tile run 66's worst setup paths at global route were the butterfly's term and product registers
(-39.4 and -30.8 ps), 24 cells each, all SLVT, with a ripple of six majority cells into the top
bits of the product that was already in the synthesized netlist. The butterfly was synthesized
and placed alone with the flow (``make synth`` and ``make place`` of the flow on a design of
``engine_pkg.sv`` and ``butterfly.sv``, the tile's synthesis settings, a clock of 888.9 ps, 45%
utilization, SS Liberty only), and its register-to-register paths were timed at SS with ideal
clocks and placement parasitics (``estimate_parasitics -placement``), no derate and no
uncertainty. The stages' worst arrivals at the data pin:

.. list-table::
   :header-rows: 1

   * - Stage (registers)
     - RTL of commit 7258ddf
     - Sums as modules (commit ad6806d)
   * - 2, half sums (``half_*``)
     - 841.2
     - 757.3
   * - 3, terms (``term_*``)
     - 796.9
     - 577.9
   * - 4, pair terms (``p1_*``, ``p2_*``)
     - 829.4, 819.2
     - 523.6, 570.8
   * - 5, outputs in element order (``y_*``)
     - 798.9
     - 681.6
   * - Cell area of the butterfly (um2)
     - 2,408
     - 3,284

In the RTL of commit 7258ddf every sum is an expression inside the one module, and ABC maps the
whole module at once: the three-operand sums, the radix selection around them and the sign
extension were merged into one cone, and the product's last adder came out as a ripple of
majority cells. Synthesized alone, a 40-bit sum of two registers arrives at 424 ps and of three at
545 ps with the same flow. Commit ad6806d puts every sum of stages 2 and 4 in a module of its own
(``add_three``, ``add_two``, ``add_constant`` in ``rtl/tile/butterfly.sv``), which the tile's
synthesis keeps (``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), so that ABC maps each
adder alone: one carry-save layer, a second against a constant where the constant is neither 0
nor 1, and one adder. Each module is only as wide as the bits above its sum's least shift, since a
module's inputs are not known to be zero inside it; a first version at the full 40 bits took
4,296 um2. The rounding constant 2^14 of stage 3 now rides in the second half's adder of stage 2,
or alone in that register where the half is zero, so that stage 3 is one plain addition of two
registers; a version with stage 3 as modules too read 722.8 ps at its worst (in stage 2, whose
logic is the same, so the difference is the placement's) and 440.9 ps at the terms, for 3,554
um2, and stage 3 as one addition was kept for the area. The remaining
worst arrivals, at stage 2, come through the sign bits of the stage 1B registers, which fan out to
every adder of both radices.

The change is in function only a rearrangement of the same sums modulo 2^40 (2^24 at stage 4).
Equivalence of the two butterflies was proved with Yosys (``equiv_make`` with the ``half_real``
and ``half_imag`` registers left unmatched, since they now hold the rounding constant, then
``equiv_simple -seq 3``, ``equiv_induct`` and ``equiv_status``, on the RTL read flat): all 2,517
matched signals, every other register and every output bit, proven, in about 37 minutes. The
same proof on a copy with one constant changed (``u_five_a``'s 1 made 3) left the 48 bits of
``term_real[0]`` and ``term_imag[0]`` unproven, as it must. The proof is not
kept as a check. The engine bench (``make unit``'s engine runs) is bit-exact at one and two
lanes, 60 of 60 steps, as before; at three lanes it fails only its own rate bound, as it did
before (README, open items).

The -min budget at the tile inputs
----------------------------------

Tile run 66's record put the ingress data inputs' window at about 16 ps between setup at SS and
hold at FF, with a -min budget of 0 ps. It gave the earliest arrivals of top run 40 (``rst_n``
241.3 ps and up at FF) as if from the tile's reference register; they are the budget script's raw
figures from the tile's ``clk`` pin, and from the reference register they are some 170 ps less
(that record now says so). The last routed top with a budget table, top run 35 after its ECO
stage, delivered at least 33.3 ps from the reference register at FF (``rst_n``; ``din_data`` 35.1
ps; ``bist_start`` 110.4 ps; integration notes, tile port budgets).

The tile's SDC now sets the -min of every live input at 30 ps from the reference register, under
every arrival measured, and keeps 0 ps on the scan and static test pins (``scan_in``, ``scan_en``,
``test_mode``, ``mbist_mode``) and on every port in shift. The sign-off configuration's port entry
for func and mbist bounds the -min at 30 ps to match. The window at the ingress inputs widens by
30 ps. The tile's views state the hold that each input needs, so a top that delivers less than
30 ps somewhere repairs the difference in its own flow, and its sign-off and flat timing check it.

Tile run 67
-----------

The tile synthesized to 25,199.6 um2 (run 66: 24,251.9 um2), 947.7 um2 more, about the
butterfly's growth. Its figures, with the flow's own reports and logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 67
     - Run 66 (the RTL of commit 7258ddf, -min 0 ps)
   * - Placement repair
     - -299.5 ps before, -37.4 ps after (5 endpoints, ``u_engine/g_lane[1].u_multiplier/ri_high[23]``),
       23 min 45 s
     - -17.2 ps after (run 65)
   * - Tree and its repair
     - -93.5 ps before, -37.5 ps after (4 endpoints); hold 1,354 endpoints, 1,649 buffers, left at
       -27.3 ps at ``u_engine/g_twiddle[1].u_twiddle/real_base_3[15]``'s scan input (RSZ-0064)
     - -24.5 ps after; 2,187 hold buffers (1,952 endpoints)
   * - Global route stage (10 threads)
     - 36 min 36 s: global route 562 s, no overflow; setup -60.0 ps (139 endpoints) before its
       repair and -47.7 ps after (4 endpoints, TNS -68.9 ps), the repair call 968 s; hold 190
       endpoints, 3 buffers, +12.0 ps
     - 2 h 26 min 24 s: global route 1,777 s; -92.7 ps (694 endpoints) before, -37.4 ps after (87
       endpoints, TNS -846.8 ps), the repair call 6,552 s; hold 928 endpoints, 14 buffers, +3.1 ps
   * - Detailed route
     - 0 violations after 5 passes (27,614, 3,622, 1,964, 64, 0), 765,032 um, 1 h 9 min 4 s at 11
       threads, 43.3 GB
     - 0 violations after 7 passes, 756,116 um, 1 h 22 min 36 s at 10 threads, 41.7 GB
   * - Routed, the flow's final report
     - setup -20.2 ps at one endpoint (TNS -20.2 ps), hold +1.1 ps at FF; 115,838 cells, 53% in
       the flow's count
     - -14.0 ps (TNS -100.1 ps), hold -5.3 ps at FF (the ECO stage's reading); 110,068 cells

The worst setup path is no longer the butterfly's. At global route it is the second twiddle
generator's correction product (``real_angle_2[6]`` to ``real_low_3[23]``, -48.4 ps in a probe
with the global route's parasitics): 26 cells, every one SLVT, 804 ps from the clock pin to the
data pin, with the launching register clocked 43.5 ps after the capturing one. The product is
a 16 by 8 bit signed multiplication in one stage. Synthesized alone with the flow, the twiddle
generator's four products arrive at about 756 ps at placement (ideal clocks, placement
parasitics, as for the butterfly above), and no earlier with the product in a module of its own
(755.7 ps) or with Yosys's Booth mapping (779.9 ps). The mappings tried do not shorten it; a
pipeline stage or a narrower product would, and neither is made. The next worst at global
route, in the same probe, lie within 15 ps: the twiddle's ``real_high_3`` (-14.7 ps),
the address generator's ``partial`` terms (-8.8 ps) and the ingress beat registers against their
660 ps ``-max`` budget (-8.7 ps).

The tree's repair inserted 1,649 hold buffers (run 66: 2,187) and the global route's 3 (run 66:
14). The -min budget is one cause and the new placement another; the two were not separated.
The tree's hold repair left one scan input 27.3 ps short, where a scan path runs from the
packer's gated branch (clocked at 174 ps at FF in a probe of the tree's database) to the twiddle
generator (274 ps), 100 ps apart in clock arrival; the global route's repair met it.

The global route stage took a quarter of run 66's time: its global route a third (on a different
placement, not analysed further) and its repair call a seventh, with 139 setup endpoints to
repair against 694 and 190 hold endpoints against 928.

Top run 41
----------

Top run 41 built the top from synthesis on tile run 67's floorplan and tree views, 4 threads:
2,728 hold buffers after the tree (2,393 endpoints) and setup +0.5 ps after the tree's repair;
at global route -4.3 ps (16 endpoints) before its repair and +0.5 ps after, hold +20.0 ps with 75
buffers. Its detailed route, started at 4 threads beside the tile's, was killed by the
out-of-memory killer after 36 min at 25.6 GB, with the tile's route at 33 GB and growing to 43.3
GB; the top routes again only after the tile's ECO stage.

ECO stage of the tile (67e)
---------------------------

``make -o tile-final tile-eco`` at 14 threads on routed run 67, with the flow's extraction (``ECO
...`` lines of its log)::

  ECO before       slow  WNS    -20.23  TNS     -33.80  worst hold     10.49  hold TNS       0.00
  ECO before       fast  WNS      0.00  TNS       0.00  worst hold      1.73  hold TNS       0.00
  ECO hold swaps: 0 kept, 0 taken back
  ECO hold pads: 0 on 0 inputs
  ECO cells: 10 inserted, 224 resized, 0 removed
  ECO repaired     slow  WNS     -3.98  TNS      -3.98  worst hold     15.32  hold TNS       0.00
  ECO repaired     fast  WNS      0.00  TNS       0.00  worst hold      5.47  hold TNS       0.00
  ECO placement moved 1 earlier cells, 113 nets touched, 103 wires destroyed here

The stage's design repair found 7 slew violations (with its 5 ps margin) and inserted 5 buffers
in 7 nets. Hold at FF was met before the stage (+1.7 ps), so it placed no pad and swapped no
threshold; in stages 65e and 66e, with a -min budget of 0 ps, the ingress data inputs had read
-5.3 ps. The
stage's route stopped three times with DRT-1231 (a pin without an access point), each time on
another untouched net (``net24036``, ``net24135``, ``net24047``), and resumed each time with that
net's wires destroyed, as the stage does; every resumption lays the whole tile again, about 30
minutes at 14 threads. The third resumption was routing when this record was written, and no
routed figure of the stage is recorded.
