Tile run 60e and top run 35e: both levels against the routed top's port budgets
================================================================================

Tile run 60 and top run 35 were routed from an empty build folder (:doc:`tile_run60`). The top's
sign-off timing then missed setup at tile inputs (-96.6 ps at ``u_tile6/din_valid``), since the
top leaves those ports less than the tile's own 300 ps budget, and its macros check failed on
the tile's LEF. This record takes both levels through their ECO stages against the budgets that
the routed top leaves the tile, on the same build folder, from commit 1a4274c on.

Port budgets of top run 35
--------------------------

``make tile-budgets`` on sign-off's export of top run 35 after its ECO stage (``layout/final.odb``
with its SS and FF parasitics), with the routed views of tile run 60, in func and mbist at the
slow and fast corners. The four sessions now run side by side at three threads each; they took
1 min 34 s together (about 1 GB each), where one after another had taken about 5 minutes each.

The script tightened 23 of the 24 ports and buses; no ``-min`` tightened, and ``rst_n`` keeps the
tile's own budget. From the tile's reference register at SS, inputs get 389.9 ps (``dout_ready``)
to 663.0 ps (``din_sym``), among them ``din_valid`` 498.7 ps, ``dsc_valid`` 504.2 ps and
``bist_start`` 523.6 ps; outputs 385.2 ps (``bist_done``) to 621.1 ps (``dsc_ready``). The full
table is in the integration notes (Tile port budgets).

The fragment is committed as ``constraints/ulsc_tile.budgets.sdc`` (generated, its header names
the run), and the tile's constraints read it in every mode but shift: in the flow, the ECO stage
and sign-off. Before its ECO stage, routed tile run 60 read against it (our own session, func at
SS, sign-off's parasitics of run 60): -127.9 ps at ``din_valid`` (the input buffer, two placement
buffers of 52 and 19 loads and a 218 ps slew on an AND3x1 into the ingress beat register),
-42.4 ps at ``dsc_valid`` and -21.7 ps at ``dout_ready``, WNS -127.9 ps and TNS -6,254.8 ps. Every
output met. A first session of ours read the same constraints without ``::clock_tree_built`` set,
which left the reference register's clock ideal and shifted every port path by about 300 ps; the
integration notes warn users of the same trap.

One LEF for every stage
-----------------------

``write_abstract_lef`` states the placed cells' threshold implant shapes (LVTN, LVTP, RVTN, RVTP,
SLVTN, SLVTP) as obstructions, about 220,000 rectangles on routed run 60, and at the floorplan one
cell edge 9 nm below the outline on M1. So each stage's LEF differed, and the top, whose database
keeps the LEF of its floorplan, failed sign-off's macros check against the routed view's LEF. The
view step now keeps obstructions on routing and cut layers inside the outline only. Without
the implant layers, the tree and routed LEFs of run 60 are the same file, the view step's filter
gives that file from the routed database, and the floorplan LEF differs from it only in the M1
edge that the filter also removes.

The top's database still holds its floorplan's LEF, and OpenDB does not remove a master's
obstructions (``odb::dbBox_destroy`` on them left all 219,894 in place). The top's ECO stage
therefore reads the routed top's DEF with today's LEFs (``ULSC_ECO_RELINK``), and checks that
the DEF gives as many instances, nets and ports as the database. On run 35 the read took 7 s and
gave 272,060 instances.

Tile ECO, first pass (run 60e1)
-------------------------------

``make -o tile-final tile-eco`` at 8 threads, on routed run 60 with sign-off's parasitics of run
60 and the budget fragment:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - before (sign-off's parasitics)
     - -121.3 ps, TNS -17,571.0 ps
     - -0.5 ps
   * - slew repair (4 nets, 5 buffers)
     - unchanged
     - unchanged
   * - setup and hold repair, no margin (27 cells inserted, 221 resized)
     - 0.0 ps
     - +5.1 ps
   * - after the route (the flow's extraction)
     - -42.0 ps, TNS -3,469.9 ps
     - +5.4 ps

Only 66 earlier cells moved and 539 nets were touched, but the router walked the whole tile
again: it read 1,044,959 guides, assigned tracks to every net and started from 1,606
violations, then 364, 344, 5 and 0 after its fourth iteration, in 38 min 22 s at 8 threads and
41.9 GB peak. The stage took 44 min 33 s and 42.9 GB, the report and GDS 6 min 20 s. No antenna
repair was needed. Since each antenna round would cost another whole route, the tile's stage now
takes one round at most.

Sign-off's extraction of the new database (its parasitics step, 1 minute into a sign-off call
that was then stopped) equals the flow's to within a few hundred bytes of SPEF, and the stage's
own figure on it is the same -42.0 ps. That figure is in the flow's constraints, which leave
``scan_en``, ``test_mode`` and ``mbist_mode`` free. Our own sessions at SS on that extraction read:

- flow constraints: WNS -48.5 ps and TNS -4,914.4 ps, from ``bist_start`` (budget 523.6 ps) through
  the MBIST collector's start decode (an OR5 of 92 ps and a buffer that the stage's repair had
  cloned, 15 loads) into ``u_mbist/first_fail``; these paths are live in sign-off's mbist mode;
- func: WNS -14.8 ps and TNS -547.8 ps, spread over paths that met before the route (a lane
  multiplier, ``u_engine/g_lane[1].u_multiplier/ir_high[23]``, -14.8 ps; the packer's output words,
  -13.7 ps) and the port paths at ``din_valid`` (-8.9 ps), ``dsc_valid`` (-12.2 ps) and
  ``dout_ready`` (-13.7 ps).

The repair works on sign-off's parasitics for the nets it leaves alone and on estimates for the
nets it changes, and the router then lays every net again. Both took the repaired 0.0 ps to
-42 ps. The tile's stage now repairs setup with a 20 ps margin, and a second pass (run 60e2)
starts from run 60e1 with sign-off's parasitics of run 60e1.

Run 60e1 is the tile's final database of this record. A second pass from it with a 20 ps margin
(run 60e2) first crashed in the resizer's buffer removal (signal 11 in ``UnbufferMove``), and
without buffer removal its sizing reached only -9.6 ps before its incremental global route ended
with overflow (GRT-0116) on a placement that had moved cells by 3.2 um at most. Buffering in the
repair fails on routed nets (RSZ-0075, no global route for a net with wires). The pass was
stopped there, since its whole-tile route (about 40 minutes) could at best have left the tile a
few picoseconds short and would have delayed the top's ECO on the tile's final views. The stage
now skips buffer removal and leaves overflow to the detailed router; neither change has run to a
routed database yet.

Tile static drop at the M7 landings
-----------------------------------

``make tile-ir-landings`` on run 60e1 (the routed grid of run 58: M5 strap pairs every 2.7 um):
the tile fed only where the top's M7 straps land on its M6 straps reads 0.81% (5.68 mV, VDD) and
0.72% (5.04 mV, VSS) against its 1.0% share, and 0.61% and 0.53% fed over its whole M6 straps.
The power is the flow's vectorless estimate with the macros at their stated power, scaled to the
tile's 155.5 mW, on the fakeram views: an estimate. The ``tile_ir_landings`` row is closed.

Top ECO on the DEF: stopped
---------------------------

The top's ECO stage (run 35e) first read the routed top's DEF with the tile's new LEF
(``ULSC_ECO_RELINK``). Before its repair it read setup met at SS and hold -55.0 ps at FF (TNS
-548.7 ps) on the tile views of run 60e1, and its repair (99 hold buffers) left -19.9 ps of hold
at FF. Its router then started from 784 violations and stood at 174 from its second iteration to
its eleventh, all spacing on M1 and M2, most between the clock trunk's tap nets
(``clknet_0_clktrunk_tap_*``, which carry the tree's non-default rule) and the VDD and VSS rails,
which the same stage on the database itself never had (run 35: no violation after four
iterations). It was stopped after 65 minutes, and the stage now reads the database again at 8
threads.

The top's database keeps the tile LEF of its build, tile run 60's tree view with its implant-layer
obstructions. Without the implant layers that LEF equals the routed view's written with the new
filter, so the top's sign-off now names the tree view's LEF (``signoff/ulsc_top.toml``), which is
what the top was placed and routed with; from an empty build every stage writes the same LEF.

Sign-off of tile run 60e1
-------------------------

``signoff run signoff/ulsc_tile.toml -D build=... --record -j 4`` on run 60e1 (1 h 12 min, beside
the top's ECO stage)::

  SIGNOFF FAIL ulsc_tile (not signed off): 26 passed; failed: electrical; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

- electrical: every pin within the slew and capacitance limits at every corner. The check failed
  only because its pending row now covers nothing, and the row is removed, so with the pending
  list as committed the tile reads OPEN on slack alone.
- slack: setup -29.6 ps at SS in mbist, 128 endpoints, TNS -1,765 ps, all from ``bist_start`` into
  the MBIST collector's ``first_fail`` registers; -14.8 ps in func at 3 endpoints (TNS -20.3 ps,
  a lane multiplier and two packer words); met at TT and FF and in shift. Hold met in every
  mode at every corner, worst +2.1 ps.
- The ``bist_start`` path is the input buffer, a NAND2, an OR5 of 92 ps, an AND2x6, a buffer that
  the ECO's repair cloned (15 loads) and an OA211 into each ``first_fail`` register; every cell on it
  is already SLVT, so no threshold swap, which needs no new route, is left for it. The budget of
  523.6 ps is what the top leaves between the spine's MBIST controller and the tile pin.
- Every other check passes: DRC, LVS, rtl (57 of 36,192 compare points on 20,000 random cycles,
  the rest proved), gatesim (20 of 20), mutants, ir, power (157.9 mW at func, an estimate on the
  fakeram views), clocks, crossings, coverage, macros, routing.

``make flat-timing`` with ``FLAT_LEVELS=tile`` on the same export gives the same figures: func
-14.8 ps and mbist -30.9 ps at SS, hold +5.8 ps at SS and +1.6 ps at FF in func, shift met with
5.4 ns of setup and +2.8 ps of hold.

``make scan-shift-tile`` on its final netlist: all 16 chains shift, 698 to 699 flops
(runs/scan_shift.rst).

Top ECO on its database (run 35e)
---------------------------------

``make -o top-final -o tile-abstract top-eco`` at 8 threads, on routed top run 35 with the views
of tile run 60e1 (written with sign-off's parasitics of run 60e1, one corner a session; mean
register latency 274.5 ps at SS, 214.5 ps at TT, 181.0 ps at FF), the flow's extraction of the
routed top:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - before
     - -44.3 ps, TNS -2,620.1 ps
     - -28.7 ps, TNS -107.5 ps
   * - repair (10 ps setup margin, 5 ps hold margin, 10% slew margin; 60 cells inserted, 34
       resized)
     - -7.6 ps at one endpoint
     - +5.2 ps
   * - after the route
     - -11.3 ps at one endpoint
     - +5.5 ps

The router laid the whole top again as well (1,580 violations at its first iteration, none after
its fourth, 23 min 51 s at 8 threads, 28.4 GB); the stage took 28 min 7 s and 29.1 GB, its report
11 min 48 s and the merged GDS 36 s.

Sign-off of top run 35e
-----------------------

``signoff run signoff/ulsc_top.toml -D build=... --record -j 6`` on run 35e, its tile named by the
LEF that the top was built with. Checks that had ended at this record:

- slack: open. Setup -11.3 ps at SS in func and mbist at one endpoint of 7,619, pair 3's ingress
  station (``out_data[77]``) into ``u_tile6/din_valid``; met at TT and FF and in shift; hold met in
  every mode at every corner (+5.5 ps at FF, +17.8 ps at SS); the core reset's bound and every
  other item of the check pass (43 of 45 items).
- electrical (19 of 19), clocks, constrained, exceptions, sdc, corners, parasitics, grid,
  crossings, equiv, design, structure, placement, size, bench, coverage, rtl, gatesim, power:
  pass.
- macros: every item passes; the check failed only on its pending row, which covered the LEF of
  run 35 and is removed.
- ir (the plan's bump sources) and LVS: pass.
- mutants: pass (the same survivors as listed in the pending row).
- DRC: pass, 981 of 4,905 windows, 613,601 markers in the 17 rules that stock blocks break too
  (not judged), none in any other rule. Where its time goes: it cut the 240.7 MB GDS into 981
  windows of 10 um (7.8 to 10 MB each) in about 13 minutes, then ran the deck at about 4.4
  windows a minute beside the mutant check and about 9.5 a minute after it, 2 h 19 min for the
  check in all (8,348 s into the call).
- routing: its rule step's OpenROAD was killed by signal 9 (the out-of-memory killer, beside the
  flat-timing and view sessions of this record), so the check ran 5 of 6 items and fails; it is
  unjudged on run 35e, not a finding on the layout. It passed on run 35.
- levels: fails while the tile's own run does not pass on its GDS.

The call ended after 3 h 2 min::

  SIGNOFF FAIL ulsc_top (not signed off): 25 passed; failed: macros, routing, levels; open: slack;
  not applicable: frozen, antenna, rebuilt, faults, record

With the pending list as committed (the macros row removed), the top reads FAIL on routing and
levels and OPEN on slack. Its figures are in ``runs/signoff.csv``.

MBIST and scan on the final netlists
------------------------------------

``make mbist-release`` reads sign-off's gatesim runs of the mbist case on each level's final
netlist (``runs/mbist_release_tile.rst``: the tile's netlist in all eight copies below the spine's
RTL; ``runs/mbist_release_top.rst``: the spine's netlist with the tiles as RTL). Both: 2,566 cycles
clean and with faults against 12,000, every macro passes clean, and the eight macros with
injected faults fail at their first failing address. No run has both levels' netlists at once.

The top's own views, tried once
-------------------------------

``flow/scripts/top_abstract.tcl`` (the top's LEF and Liberty in ``make handoff``) was run once by
hand on run 35e, outside the hand-off target, which waits for the top's sign-off report: the
slow view (26 s) with sign-off's SS parasitics and tile run 60e1's slow view reads a worst setup
slack of -11.3 ps in func, as sign-off does, and has 484 pins; the typical view reads +124.8 ps;
the LEF (from the final database, 74 MB, 1,682,403 rectangles on M1 to M9 with the implant layers
left out) keeps the routing shapes as they are, so the reserved M6 tracks over the tiles stay
open in it. The first try stopped at once: the flow's Liberty reader loops over a variable named
``corner`` and unsets it, which the script now avoids. The fast view and the whole target have not
been run.

Budgets of top run 35e
----------------------

``make tile-budgets`` on top run 35e's sign-off export (into its own folder; the committed fragment
is unchanged) shows that the top's ECO took back part of what the tile's ECO gave: from the tile's
reference register at SS, ``din_valid`` now arrives 532.8 ps after the edge (34.1 ps later than in
run 35), ``din_data`` 696.0 ps (35.9 ps later), ``dsc_first`` 642.9 ps (27.7 ps later), ``dsc_data``
632.6 ps (27.3 ps later) and ``dout_ready`` 396.7 ps (6.8 ps later); ``bist_start`` and every output
moved by less than 2 ps. The top's repair works on the tile's views until its own paths meet, and
its hold buffers and the new route of its ingress wires spent the slack that the tile's ECO had
made at those pins. Budgets measured from the other level after each ECO do not converge when
each level spends the other's slack: the next step is a split fixed before either ECO, with a
margin on each side, rather than another measurement.
