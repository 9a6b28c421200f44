Continuous-integration path
===========================

The CI path of the tile was run from an empty build folder with the committed files, on 8
threads of the shared machine::

  make -f flow/flow.mk BUILD=build/flow/ci tile-gpl check-floorplan check-floorplan-bad

It took 1,229 s (20.5 minutes): synthesis 5 min 43 s, the floorplan stages about 3 min,
global placement 560 s, and the two floorplan checks under a minute. The signoff early runs and
the top's synthesis, which CI also runs, come on top of that.

``check_floorplan.py`` passed on the placed database (240 pins on the east edge, no reserved M6
track in the grid and none of 12,951 M6 shapes near one, 11,072 scan flops and no other flop,
utilization 50.5%, reported only). On the broken copy it failed, as it must, on the mirrored
macro and its halo, the pin on the west edge, ``MAX_ROUTING_LAYER`` at M7 and the strap on a
reserved track.

The RTL had changed since the placement run: 104,602 cells after synthesis, 12,601 um2 of cells,
30.6% SLVT. Global placement read -286.1 ps, now inside the butterfly
(``u_butterfly/pair_difference_1_real`` to ``u_butterfly/difference_sum_real``).

If CI must gain time, global placement is the place: its routability loop did not reach its
target in either run and stops only at its iteration limit.
