Top run 34: routed on the routed tile's views, its ECO stage and sign-off
==========================================================================

Run 34 is the top of the current RTL placed from its floorplan with the clock trunk and trims
(the trims balanced against the tile's mean register latency, design review R20), the
reserved-track obstructions, the mirrored supply grid and the tile scan inputs cut outside
shift, on the views of tile run 57e (routed, with the derate shifts at their inputs and the
supply pins at the M7 landings). Its placement, tree and global route are in
:doc:`top_clock_structure` (section "Run 34"). The flow ran at 4 threads throughout.

Detailed route, finish and ECO stage
------------------------------------

Each step as ORFS ``do-*`` targets on the global-route database, times and peak memory from
``/usr/bin/time``:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
     - Result
   * - detailed route
     - 2 h 15 min
     - 25.4 GB
     - violations by iteration 7,510, 857, 530, 4, 0
   * - finish (fill, final report skipped, GDS)
     - 13 min 31 s
     - 4.8 GB
     -
   * - ECO stage (``flow/scripts/route_eco.tcl``, the flow's parasitics, 0 ps setup and 5 ps
       hold margin, 5% slew margin)
     - 1 h 26 min
     - 28.3 GB
     - 22 cells inserted, 28 resized; 99 nets touched; the router's violations by iteration
       1,490, 186, 184, 1, 1, 0
   * - ECO finish
     - 16 min 17 s
     - 5.0 GB
     -

The ECO's repair read -58.3 ps (u_tile7/rst_n) before and after it, with TNS from -3,012.5 ps to
-116.6 ps, and hold from -11.6 ps to +7.0 ps at FF. After its route the flow's extraction read
-53.95 ps, TNS -145.9 ps at SS, and +7.05 ps hold at FF. The router again walked the whole top
for 99 nets, as on the tile (:doc:`tile_run57`).

Sign-off of run 34
------------------

``signoff run signoff/ulsc_top.toml --record -j 12``, on the ECO stage's database, beside other
work (log ``build/logs/top34_signoff.log``). Its checks in the order they ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, size, structure, design, placement, equiv, bench, parasitics, corners, crossings,
       coverage, gatesim, rtl, power, grid, constrained, exceptions, sdc, lvs, routing, mutants
     - pass
     - power with each tile at the 157.1 mW of its own run; lvs traces the GDS's metal to the
       pins, tiles and macros as black boxes
   * - slack
     - open
     - setup -53.9 ps at SS in func and mbist, 7 endpoints, TNS -145.9 ps: the pair 3 reset
       register to ``u_tile6/rst_n`` and ``u_tile7/rst_n`` (-53.9 ps), a control station of
       pair 2 to ``u_tile5/dsc_valid`` (-34.1 ps), pair 3's control station to ``u_tile7`` (-1.9
       and -1.0 ps); hold met at every corner in every mode; shift met
   * - electrical
     - open
     - 15 pins over the 320 ps slew limit at FF in every mode, worst 327.1 ps at the scan-enable
       pins of the ingress station of pair 0 (``skid_data[48]``); none at SS
   * - clocks
     - pass
     - the pending row failed, since nothing fails under it, and is removed
   * - macros
     - pass
     - the pending row is removed likewise
   * - ir
     - pass
     - 0.84% on VDD and 0.92% on VSS against the top's 2% share, each tile's current drawn at
       the M7 landings that its view states; the pending row is removed

   * - drc
     - pass
     - the first top DRC to end: the deck on 981 of the die's 4,905 windows of 10 um (the
       sign-off's draw), 411,305 markers in 17 rules that stock blocks break too, not judged, and
       none in any other rule; the pending row is removed
   * - levels
     - fail
     - the tile's own whole run (57e) is not a pass; the check also found that the tile's RTL
       had changed since that run (the lane input register, merged while the top's run went on)

Verdict ``SIGNOFF FAIL ulsc_top (not signed off)``: 22 checks passed; failed macros, ir, drc and
clocks (each only on its pending row, now removed) and levels; open slack and electrical. Wall
time 3 h 05 min at ``-j 12``, 17.5 GB peak in the sign-off's own process, of which the DRC took
about 2 h 35 min beside a detailed route. The run wrote the top's 16 figures to
``runs/signoff.csv`` (setup -53.9 ps, hold +12.0 ps, power 1,280 mW, wire 613,050 um).

The pair 3 reset path
~~~~~~~~~~~~~~~~~~~~~

The setup report (``timing/func/SS/setup.rpt``) shows the register ``pair_rst_n[3]`` clocked at
575 ps and its path to the tile pins taking 375 ps, 300 ps of which is a buffered wire of 314 um
from the register, which the placer left beside the reset synchronizer at y = 457.7 um, to the
tiles' ``rst_n`` pins at y = 143.5 um. The tile view asks 266 ps of setup at ``rst_n``, since
its reset reaches 2,168 registers. The register of pair 0 stands 225 um from its tiles' pins, and
those of pairs 1 and 2 within 72 um.

Two changes follow from it:

- ECO edit (``flow/scripts/top_reset_skew.tcl``, sourced by the ECO stage through
  ``ULSC_ECO_EDITS``). The register is no port register, and its data input from the core reset
  has about 600 ps to spare, so its clock pin moves up the spine's tree one buffer level at a
  time while the tile pins miss, as long as its data input keeps 30 ps and every path that it
  launches keeps the stage's hold margin at FF; a hold miss at an endpoint with 100 ps of setup
  to spare is left to the stage's hold repair. Tried on run 34's base route with
  ``ULSC_ECO_STOP`` (no route)::

    RESET SKEW u_reset_dist/pair_rst_n\[3\]$_DFF_P_: clknet_3_1_0_clktrunk_tap_6_0_out -> clknet_0_clktrunk_tap_6_0_out, launch setup -58.3 -> -2.5 ps, data setup 598.7 ps, launch hold 5.3 ps (FF) at u_egress_merge/gen_pair[1].u_station/held_word[20]$_SDFFE_PN0N_/SI
    RESET SKEW hold left to the repair at u_egress_merge/gen_pair[1].u_station/held_word[20]$_SDFFE_PN0N_/SI: -12.2 ps (FF)
    RESET SKEW u_reset_dist/pair_rst_n\[3\]$_DFF_P_: clknet_0_clktrunk_tap_6_0_out -> clktrunk_tap_6_0_out, launch setup -2.5 -> 28.9 ps, data setup 571.6 ps, launch hold 113.0 ps (FF) at u_ctl_parser/gen_pair[3].u_station/u_stage/out_data[34]$_SDFFE_PN0P_/D
    ECO repaired     slow  WNS      0.00  TNS       0.00  worst hold     28.88  hold TNS       0.00
    ECO repaired     fast  WNS      0.00  TNS       0.00  worst hold      6.97  hold TNS       0.00

  The stage is then run with a 10 ps setup margin (run 34b below).
- Placement (``flow/scripts/top_fences.tcl``, for the next top run). Each pair's reset register
  is placed in the spine's middle at its pair's ``rst_n`` pins and held FIRM with the fenced
  cells through global placement, so that the long wire lies on its data input. Tried on a copy
  of run 34's floorplan to detailed placement (placement parasitics, ideal clock, SS): the four
  registers stand at y = 939.6, 673.9, 409.1 and 143.9 um, their data inputs keep 304 to 604 ps,
  and the worst path that they launch ends in a station of their own pair with 29 to 221 ps.
  The tile pins were not among the three worst paths of any of them.

Run 34b
-------

The ECO stage again on run 34's base route, with the reset edit and a 10 ps setup margin,
``FLOW_VARIANT=eco_b`` (script ``top34b_eco.sh`` in the build folder, the same make variables
as ``make top-eco`` with ``ULSC_ECO_SETUP_MARGIN=10``). The edit moved the pair 3 register's
clock pin up two levels, as in the trial; the stage then inserted 25 cells and resized 63, and
its repair read 0.0 ps at SS and +7.0 ps hold at FF before the route. The router walked the whole
top again (violations by iteration 1,662, 180, then 0; 2 h 10 min at 4 threads beside other work).

After the route the flow's extraction read -27.8 ps, TNS -135.6 ps at SS, hold +29.0 ps (SS)
and +7.1 ps (FF). Sign-off's timing checks alone on it (``signoff run --only
slack,electrical,clocks -D build=build/r34b``, a folder of links to run 34b's ECO variant):

- slack: setup -27.8 ps at SS in func and mbist, 28 endpoints, TNS -135.6 ps; the worst is the
  control station of pair 2 to ``u_tile5/dsc_valid`` again, which the repair had brought to its
  10 ps margin and the route took back. The pair 3 reset path is no longer among the misses.
- electrical: the same 15 scan-enable pins at FF.
- clocks: pass.

That station is one of the three that the trunk's quarter nodes serve in the next top (design
review R21), which moves its fence. A second ECO pass on run 34b was not run, since each pass
reroutes the whole top and the top is rebuilt on the next tile's views.
