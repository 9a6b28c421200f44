Top with registered egress offers
=================================

Run 10 read -407.8 ps at the top, from a tile's ``dout_valid`` across about 1 mm of spine into
the egress arbiter in one cycle. The egress merge was changed so that each pair station offers
only registered signals and the port holds a two-entry buffer for each station, and the
descriptor store, packer and weight assembly of the tile gained clock gates. Both levels were
then rebuilt with ``make top-place`` on 8 threads (57 minutes to the first failure).

The tile (run 13) placed and repaired to -20.2 ps at the slow corner with ideal clocks, within
the -44 ps of this pass, with 72 setup buffers and hold met by 0.7 ps::

  [INFO RSZ-0051] Resized 997 instances: 278 up, 0 up match, 0 down, 719 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

The top's detailed placement first stopped on one cell of the new port buffers::

  [INFO DPL-0035]  u_egress_merge/gen_pair\[0\].u_port/out_data\[39\]$_SDFFE_PN0P_
  [ERROR DPL-0036] Detailed placement failed.

The 528 new port flops crowd the south end of the 40 um spine. With the legalization window
widened to 1,000 sites and 400 rows (``DETAIL_PLACEMENT_ARGS``) the top placed (run 14), but its
worst path is now -2,316 ps, inside a single port buffer::

  u_egress_merge/gen_pair[0].u_port/skid_valid$_SDFF_PN0_/QN    78.26
  ... 33 buffers along the spine ...                           3,087.14
  u_egress_merge/gen_pair[0].u_port/out_data[4]$_SDFFE_PN0P_/D 3,154.91   slack -2,316.33

The global placer pulled the data registers of the northern pair's port buffer toward their
source at the north end, while the buffer's valid and the egress select stay at the south end,
so the buffer's own select runs the length of the spine. The change moved the long wire rather
than removing it. The next attempt keeps each port buffer together beside the egress pins with
a placement region, or registers the station's word once at the port and drives the select from
a register placed with it. Until then the top's own paths are open at -2,316 ps (run 14), and
the earlier -407.8 ps (run 10) remains the best figure.
