Flat timing across both levels (run 50 tile, run 30 top)
=========================================================

``make flat-timing`` (``scripts/flat_timing.tcl``) reads sign-off's exported netlist and
extracted parasitics of each level: the tile's from its whole sign-off run, the top's from its
timing, layout and logic groups, each tile copy's parasitics by its instance path. One mode and
one corner a session in OpenSTA, with the level's mode SDC read after the parasitics. Report
excerpts of the runs that ended by this record (``build/flat_timing/*.rpt``)::

  FLAT tile func slow setup_wns_ps -65.7 setup_tns_ps -6563.0 hold_wns_ps -18.7 hold_tns_ps -263.6
  FLAT tile func fast setup_wns_ps 135.0 setup_tns_ps 0.0 hold_wns_ps -16.2 hold_tns_ps -352.2
  FLAT tile mbist slow setup_wns_ps -65.7 setup_tns_ps -6563.0 hold_wns_ps -18.7 hold_tns_ps -263.6
  FLAT tile mbist fast setup_wns_ps 135.0 setup_tns_ps 0.0 hold_wns_ps -16.2 hold_tns_ps -352.2
  FLAT tile shift slow setup_wns_ps 4754.0 setup_tns_ps 0.0 hold_wns_ps -13.4 hold_tns_ps -24.4
  FLAT tile shift fast setup_wns_ps 5182.0 setup_tns_ps 0.0 hold_wns_ps -17.2 hold_tns_ps -91.3
  FLAT flat func slow setup_wns_ps -380.4 setup_tns_ps -113801.3 hold_wns_ps -54.1 hold_tns_ps -7619.3
  FLAT flat func fast setup_wns_ps -104.7 setup_tns_ps -738.0 hold_wns_ps -73.9 hold_tns_ps -16729.1

The tile alone agrees with sign-off's own figures (-65.7 ps setup, -18.7 ps hold at SS,
-16.1 ps hold at FF against -16.2 here). The whole subsystem, func mode at SS, worst setup
endpoints::

  u_reset_sync/u_core_in_ring/q$_SDFF_PN0_/D          870.42 1250.85 -380.43 (VIOLATED)
  u_reset_sync/u_core_in_ring/first_stage$_SDFF_PN0_/D 870.82 1250.85 -380.03 (VIOLATED)
  u_reset_sync/u_core/q$_SDFF_PN0_/D                  871.80 1243.37 -371.57 (VIOLATED)
  u_tile5/u_ingress/beat_data[30]$_DFFE_PP_/SI        1385.72 1653.26 -267.54 (VIOLATED)
  u_tile5/u_packer/out_word[2]$_SDFFE_PN0P_/SI        1391.88 1637.94 -246.06 (VIOLATED)
  u_ingress_dist/gen_pair[3].u_station/u_stage/out_data[47]$_SDFFE_PN0P_/D
                                                      1305.65 1538.83 -233.18 (VIOLATED)

and the clock's insertion delay over every register of both levels::

  437.7         network latency u_ingress_dist/gen_pair[2].u_station/u_stage/skid_data[28]$_SDFF_PN0_/CLK
          886.4 network latency u_tile6/u_sorter/u_store/entry[132]$_DFF_P_/CLK
  ---------------
  437.7   886.4 latency
          448.8 skew

Reading: the reset's bound is the same miss that the top's sign-off reports (design review R16,
now -380.4 ps with the tiles' own trees counted). Flat, the scan inputs of the tiles miss by up to
267.5 ps in func mode, which the top's sign-off with the tiles' views does not show, since the
views hold the tiles' inputs to their budgets; and the end tiles' registers are clocked up to
449 ps after the spine's earliest, which is where the top's tree joins them late (run 30).
The worst hold (-54.1 ps) is the egress station's, as at the top's sign-off; hold inside the
tiles was not read out separately.

At FF the whole subsystem misses setup by 104.7 ps (the reset bound again) and hold by 73.9 ps,
as at the top's sign-off.

The mbist and shift runs of the whole subsystem ended in the next pass, one at a time (about 20
minutes and 9 to 11 GB each), on the same netlists and parasitics; shift read the top's new
shift-mode constraints (``runs/whole_signoff.rst``)::

  FLAT flat mbist slow setup_wns_ps -380.4 setup_tns_ps -113801.3 hold_wns_ps -54.1 hold_tns_ps -7619.3
  FLAT flat mbist fast setup_wns_ps -104.7 setup_tns_ps -738.0 hold_wns_ps -73.9 hold_tns_ps -16729.1
  FLAT flat shift slow setup_wns_ps 4282.1 setup_tns_ps 0.0 hold_wns_ps -54.1 hold_tns_ps -395.3
  FLAT flat shift fast setup_wns_ps 4800.6 setup_tns_ps 0.0 hold_wns_ps -73.9 hold_tns_ps -4533.0

mbist times as func does, since the two modes differ only in the static ``mbist_mode`` pin. In
shift, setup is met by more than 4 ns, and the worst hold is the egress stations' again; none of the listed hold misses is at the ring
bridge, whose crossings missed by up to 388.9 ps in shift at the top's earlier sign-off.

Tile run 57e and top run 34
---------------------------

``make flat-timing`` on the sign-off exports of tile run 57e and top run 34 (after its ECO
stage), started after both whole sign-off runs. The first attempt was stopped by the kernel for
lack of memory beside the top's ECO route; the second ran at low priority beside the tile's
rebuild. Sessions that ended by this record::

  FLAT tile func slow setup_wns_ps -22.7 setup_tns_ps -116.7 hold_wns_ps 8.2 hold_tns_ps 0.0
  FLAT tile func fast setup_wns_ps 162.5 setup_tns_ps 0.0 hold_wns_ps 5.2 hold_tns_ps 0.0
  FLAT tile mbist slow setup_wns_ps -22.7 setup_tns_ps -116.7 hold_wns_ps 8.2 hold_tns_ps 0.0
  FLAT flat func slow setup_wns_ps -67.3 setup_tns_ps -26566.0 hold_wns_ps 10.3 hold_tns_ps 0.0

The tile alone gives its sign-off's figures. The whole subsystem in func at SS meets hold
(+10.3 ps) and misses setup by 67.3 ps on the path of the top's worst miss: from the pair 3
reset register (``u_reset_dist/pair_rst_n[3]``) through the top's 314 um wire into tile 7's
reset tree, to ``u_tile7/u_packer/out_word[30]``. The reset reaches about 2,168 registers in
each of tiles 6 and 7, so this one wire gives most of the -26,566 ps of TNS. Flat timing reads
it 13.4 ps worse than the top did through the tile's view (-53.9 ps), within the margin that
the tile's views leave to flat timing. The reset skew of run 34b and the reset registers'
placement of the next top address it (:doc:`top_run34`). The clock arrivals spread from 470.2 ps
(a spine station) to 722.8 ps (a tile's butterfly register). The mbist, shift and fast-corner
sessions of the whole subsystem had not ended by this record.

Tile run 60e1 and top run 35e
-----------------------------

``make flat-timing`` on the sign-off exports of tile run 60e1 (its whole sign-off run) and top
run 35e (its sign-off run, whose export and parasitics were written in its first minute), two
sessions side by side (``FLAT_JOBS=2``), every mode at both corners, all twelve sessions ended::

  FLAT tile func slow setup_wns_ps -14.8 setup_tns_ps -20.3 hold_wns_ps 5.8 hold_tns_ps 0.0
  FLAT tile func fast setup_wns_ps 85.5 setup_tns_ps 0.0 hold_wns_ps 1.6 hold_tns_ps 0.0
  FLAT tile mbist slow setup_wns_ps -30.9 setup_tns_ps -1929.7 hold_wns_ps 5.8 hold_tns_ps 0.0
  FLAT tile mbist fast setup_wns_ps 85.5 setup_tns_ps 0.0 hold_wns_ps 1.6 hold_tns_ps 0.0
  FLAT tile shift slow setup_wns_ps 5420.5 setup_tns_ps 0.0 hold_wns_ps 19.0 hold_tns_ps 0.0
  FLAT tile shift fast setup_wns_ps 5592.6 setup_tns_ps 0.0 hold_wns_ps 2.8 hold_tns_ps 0.0
  FLAT flat func slow setup_wns_ps -15.8 setup_tns_ps -227.0 hold_wns_ps 7.2 hold_tns_ps 0.0
  FLAT flat func fast setup_wns_ps 165.7 setup_tns_ps 0.0 hold_wns_ps 5.4 hold_tns_ps 0.0
  FLAT flat mbist slow setup_wns_ps -15.8 setup_tns_ps -227.0 hold_wns_ps 7.2 hold_tns_ps 0.0
  FLAT flat mbist fast setup_wns_ps 165.7 setup_tns_ps 0.0 hold_wns_ps 5.4 hold_tns_ps 0.0
  FLAT flat shift slow setup_wns_ps 74.5 setup_tns_ps 0.0 hold_wns_ps 17.8 hold_tns_ps 0.0
  FLAT flat shift fast setup_wns_ps 309.5 setup_tns_ps 0.0 hold_wns_ps 5.4 hold_tns_ps 0.0

Reading:

- The tile alone gives its sign-off's figures (func -14.8 ps, mbist -30.9 ps here against
  sign-off's -29.6 ps).
- The whole subsystem meets hold in every mode at both corners (worst +5.4 ps at FF), so the
  margin that the tile's ECO leaves (5 ps) holds in context.
- Setup misses at SS in func and mbist by 15.8 ps (TNS -227.0 ps): ``u_tile6/u_ingress/beat_last``
  (the ``din_valid`` path that the top's sign-off reads at -11.3 ps at the tile pin) and the lane
  multiplier path of each tile copy at -14.8 ps, the tile's own miss. In mbist the ``bist_start``
  paths, which miss by 29.6 ps in the tile alone against their 523.6 ps budget, do not appear
  among the misses: the budget is the worst over the eight copies and both corners, and each
  copy's real wire from the MBIST controller leaves more.
- In shift, setup is bounded by the reset pin's one-period limit (+74.5 ps at SS from ``rst_n``
  to the core reset synchronizer's first stage); every scan path meets by nanoseconds.
- 15 pins exceed the 320 ps slew limit at SS, all at the tile boundary: buffers of pair 2's and
  pair 1's egress stations behind tile outputs (worst 368.7 ps at
  ``u_egress_merge/gen_pair[2].u_station/place11036/A``) and hold buffers just inside tile inputs
  (``u_tile2/hold22816/A``, 342.0 ps). Neither level's sign-off sees them, since the top takes a
  tile output's slew from the view's tables and the tile takes its inputs' from a BUFx4 driving
  cell. The fix is a stronger port buffer at the tile's outputs or a tighter input transition in
  the tile's constraints; neither is made yet.
