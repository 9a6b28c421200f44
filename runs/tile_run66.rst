Tile run 66 and top run 40: run 65 again from an empty build, and the ingress window
=====================================================================================

The machine had been replaced again, and the build folder with tile run 65 (routed, its ECO stage
routing) and top run 39b (routed) was gone. Runs 66 and 40 build both levels again from synthesis
with the committed files of commit c404198 (the RTL of commit 7258ddf, the flow of runs 65 and
39b with resistance-aware layer assignment at global route), from a clean worktree, with the
thread counts of runs 65 and 39b::

  make -j2 tile-cts top-grt BUILD=... THREADS=8 TOP_THREADS=4
  make -o tile-cts -o tile-abstract-tree -o top-grt top-route BUILD=... TOP_THREADS=5   # beside
  make -o tile-cts tile-grt BUILD=... THREADS=10
  make -o tile-grt tile-final BUILD=... THREADS=10

Repeat of runs 65 and 39b
-------------------------

Every figure read so far equals runs 65 and 39b to the picosecond:

- Tile: 2,187 hold buffers after the tree's repair (1,952 endpoints). At global route the setup
  repair went from -92.698 ps (694 endpoints) to -37.396 ps (87 endpoints, TNS -846.8 ps), with
  352 buffers, 1,323 cells resized (1,019 of them threshold swaps), 221 pin swaps and 11 clones;
  the hold repair found 928 endpoints and inserted 14 buffers, leaving +3.104 ps at
  ``u_ingress/beat_data[30]`` against its 12 ps margin; the stage ended at -39.087 ps.
- Top: 2,727 hold buffers after the tree; at global route 9 setup endpoints before the repair and
  92 hold buffers; detailed route with 0 violations after 7 passes (6,899, 831, 565, 24, 8, 8, 0),
  613,749 um of wire.

- Tile detailed route (``make -o tile-grt tile-final`` at 10 threads): 0 violations after the
  same seven passes as run 65 (27,668, 3,424, 2,163, 81, 17, 17, 0), 756,116 um of wire, in
  1 h 22 min 36 s and 41.7 GB (run 65: 1 h 27 min 34 s, 41.4 GB).

The steps before the detailed route took longer on this machine, with nothing else running beside
them:

.. list-table::
   :header-rows: 1

   * - Step
     - Runs 65 and 39b
     - Runs 66 and 40
   * - Both levels to the tile's tree and the top's global route
     - 1 h 9 min
     - 1 h 32 min 38 s
   * - Top detailed route, 5 threads, beside the tile's global route
     - 42 min 40 s
     - 1 h 10 min 0 s
   * - Tile global route stage, 10 threads
     - 1 h 36 min 39 s
     - 2 h 26 min 24 s (global route 1,777 s, the repair call 6,552 s)

The tile's repair call at global route runs on one thread. Its hold part spent about 900 of its
1,010 iterations on one twiddle scan input
(``u_engine/g_twiddle[1].u_twiddle/coefficient_imag[13]``, -31.3 ps) before that input and the rest
were met in the last hundred.

The ingress window
------------------

The tile's ingress data inputs have been the last hold misses of every routed tile on this RTL
(run 62e2's sign-off: -4.8 ps at FF at ``din_data[15]``; run 65 routed: -5.3 ps at FF; run 65e
after its ECO's repair: -3.7 ps). A probe on run 66's global route (``5_1_grt.odb`` read in OpenROAD
with the tile SDC as the ECO stage reads it, global route parasitics, ``report_checks`` through
the port at each corner) shows why the window is narrow. For ``din_data[30]``::

  slow corner, setup                          fast corner, hold
  420.2  reference register's clock (late)    230.1  reference register's clock (early)
  660.1  input budget                           0.0  input budget (-min)
   23.4  port and input76 (BUFx2 LVT)          11.2  port and input76
   40.8  _0938_ (AND3x1 RVT)                   11.5  _0938_
   29.6  place20329 (BUFx3 SLVT)               12.8  place20329
   22.1  _0939_ (AO21x1 SLVT), D               14.1  _0939_, D
  381.8  capture clock (early)                273.8  capture clock (late)
   27.0  uncertainty, 24.0 setup time           8.0  uncertainty, 5.2 hold time
  +23.5  setup slack                           -7.3  hold slack

The budget is set at a reference register whose clock arrives at the tile's mean. Its arrival is
taken late and the port register's early for setup, and the reverse for hold, each with the
SDC's 5% derate over its whole latency of about 400 ps at SS and 250 ps at FF, and the two share
no pin that the timer credits (clock reconvergence pessimism 0.0). Without derate the two
registers are within 2 ps of each other at SS, and the port register is 18.6 ps after the
reference at FF; the derates take about 40 ps from setup at SS and about 25 ps from hold at FF. With a -min budget of 0 ps, that leaves the port a window of
about 16 ps at global route (23.5 ps of setup against 7.3 ps of hold), before the route takes a
few picoseconds more. A pad (``BUFx2``, about 20 ps at SS) does not fit in it; a threshold swap
on the four cells of the path does, which the ECO stage now tries before its pads
(``runs/eco_stage.rst``). This probe's SDC chose its own reference register, so its hold figure
differs from the flow's +3.1 ps, whose SDC was written at the tree; the ECO stage reads the SDC
the same way as the probe. The stage's swaps, run alone on this database with its parasitics
as SPEF (``runs/eco_stage.rst``), took the worst hold at FF from -13.0 to -5.8 ps and left 16 of
the 42 ingress data inputs short, where setup left no room even for a swap.

What the top delivers at the tile inputs is more than 0 ps. One session of the budget script
(``scripts/tile_budgets.tcl``, as ``make tile-budgets`` runs it, func at the fast corner only) on
top run 40's global route with the tile's tree views gives the earliest arrival at each tile
input over the eight copies, from the clock's edge at the tile's ``clk`` pin (the script's raw
figures, before ``scripts/tile_budgets.py`` converts them to the reference register): ``rst_n``
241.3 ps, ``dout_ready`` 252.3 ps, ``din_data`` 265.0 ps, ``dsc_valid`` 266.2 ps, ``din_valid``
267.5 ps, and the rest up to 319.7 ps (``rng_in_frame``). From the reference register these are
some 170 ps less: the conversion takes off the mean register latency, 5% early (171.8 ps at FF
with run 60's routed views), so ``rst_n`` lies about 70 ps after the register's edge. Top run 35
after its ECO stage, the last routed top with a budget table (integration notes, tile port
budgets), delivered at least 33.3 ps from the register at FF (``rst_n``; ``din_data`` 35.1 ps).
The station registers' clocks arrive after the tile's mean, and their clock-to-output and the
channel's buffers come on top. The tile's sign-off configuration sets the port budget at 0 to
300 ps (``signoff/ulsc_tile.toml``, which bounds the SDC's -min at 0 ps), so the tile pays at
every input for an arrival that the top does not make.

A -min budget under these arrivals would widen the window by as much and take hold buffers off
the tile inputs. It changes the tile's port budget and the tile's constraints from synthesis on,
so it waits for the next layout of the tile; the top's own sign-off and flat timing with the
tile's views check the promise at each pin, and the value must keep a margin against the top's
own ECO and clock trims, as the maxima must (``tile_budgets`` in ``signoff/pending``). It was
not made in this run.

The worst setup paths
---------------------

The same probe's 40 worst setup endpoints at SS (``report_checks -format end``) are the
butterfly's term and product registers (``term_imag[2][21]`` -39.4 ps, ``p2_imag[22]`` -30.8 ps,
``term_imag[2][22]`` -28.2 ps), the second lane multiplier's partial products (``ir_low[25]``
-18.9 ps), and, with this SDC read without its mode, the MBIST collector's ``first_fail``
registers at -2 to -3.5 ps. The two worst paths in full:

- ``half_imag[2][11]`` to ``term_imag[2][21]``: 24 cells after the register, every one SLVT,
  three of them buffers that the placement and repair added; 861 ps from the launching clock pin
  to the data pin, in a period of 888.9 ps.
- ``term_imag[0][6]`` to ``p2_imag[22]``: 24 cells, every one SLVT but the launching register,
  with a ripple of six majority cells (``MAJx2``, about 30 ps each) into the top bits of the
  product; 833 ps from the launching clock pin to the data pin.

The same structure is in the synthesized netlist: timed alone (``1_synth.odb``, ideal clocks, no
wires, SS), ``p2_imag[22]`` has the same six majority cells and arrives at 774.9 ps, 67.1 ps
inside the period, and ``ir_low[25]`` arrives at 735.5 ps. Placement, wires, the clock tree and
the derates then take about 100 ps. Synthesis was run once more with ABC's target period set to
650 ps (``ABC_CLOCK_PERIOD_IN_PS``, synthesis alone, in a folder of its own): the tile came out
identical (the same database checksum, 061af6d108b8, and 24,251.9 um2), since the flow's ABC
speed script maps for the least delay of each module without a target and its sizing steps do
not take the period either.

Nothing on these paths is left for a threshold swap, and the ECO stage cannot buffer a routed
net, so these registers close at SS only with fewer logic levels between them: a carry
structure that does not ripple through the top bits, or a pipeline stage in the butterfly's
product. Either changes the RTL or the synthesis script and was not made here.

ECO stage of the tile (66e)
---------------------------

``make -o tile-final tile-eco`` at 8 threads on routed run 66, with the flow's extraction, as
stage 65e but with the threshold swaps before the hold pads (``ECO ...`` lines of its log)::

  ECO before       slow  WNS    -14.02  TNS    -100.05  worst hold      8.84
  ECO before       fast                                  worst hold     -5.26  hold TNS  -16.49
  ECO repaired     slow  WNS     -4.39  TNS      -4.62  worst hold     11.18
  ECO repaired     fast                                  worst hold     -0.64  hold TNS   -0.64

  stage 65e on the same routed tile, without the swaps:
  ECO repaired     fast                                  worst hold     -3.65  hold TNS  -28.44

The figures before the repair equal 65e's. The hold repair found 45 endpoints and inserted 15
buffers, as in 65e. The swaps then worked on 30 endpoints: 54 swaps kept, 29 taken back by
the setup check. Of the 16 ingress data inputs still short of the 5 ps margin, none got a pad,
since each kept only 10.1 to 16.2 ps of setup. The worst is ``u_ingress/beat_data[20]`` at
-0.6 ps hold (15.3 ps setup), against -3.7 ps and 13 pads in 65e. The stage put in 19 cells and
resized 156, 65e 32 and 138. Setup is repaired as in 65e, to -4.4 ps at the butterfly. The stage
then routes the tile again; that route was running when this record was closed.

Open
----

- The route of the tile's ECO stage (66e) was running when this record was closed; the tile's views, the tile's sign-off, the top's finish and ECO stages, the
  top's sign-off and flat timing follow in that order. None of their figures are in this record.
