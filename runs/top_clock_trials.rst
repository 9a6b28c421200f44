Top clock tree trials for run 31
================================

Run 30's sign-off found clock-pin slew of up to 196.7 ps at TT against the limit of 60 ps at 172
egress-station pins, and flat timing found the end tiles' registers clocked up to 449 ps after
the spine's earliest. Both come from the top's tree. We read run 30's routed database and then
tried the tree again from run 30's placement (``3_place.odb``) in a session of its own
(``openroad``, placement parasitics with the clock wires on M5, TT for slew and SS for
arrivals), with the tile's run 50 views. Nothing of these trials is in a routed database yet; run
31 takes the settings below.

Routed run 30
-------------

With the routed parasitics at TT, 180 register clock pins of the top are over 60 ps. They sit on
leaves of the spine's register tree whose sinks are strung along the spine: the tree builder
clustered 30 sinks within 50 um, and the spine is only 26 um wide and 788 um tall, so its
leaves ran up to 165 um along it with 20 to 27 sinks on one ``BUFx24``. The tiles' own clock
pins read 234 to 317 ps of slew, since each hung on the tree by a plain wire of up to 88 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Setting
     - Leaves
     - Leaf span, median / longest (um)
     - Tile pin slew (ps, TT)
     - Tile pin arrival (ps, SS), middle / end pairs
   * - stock clusters (run 30)
     - 110
     - 64 / 165
     - not measured
     - not measured
   * - clusters of 12 within 20 um
     - 245
     - 22 / 164
     - 20, with a ``BUFx12`` at each pin
     - 210 / 401 to 409
   * - and repeater chains from the tree's root net
     - 245
     - 22 / 164
     - 18
     - 207 to 210 / 340 to 345

The target at the tile pins is the spine registers' mean arrival less the tile's insertion
delay: 505.4 - 364.8 = 140.7 ps with the run 50 views. The end tiles' nearest tree nets arrive
at about 317 ps, so the attach step now lets a pin reach a net up to 500 um away through
``BUFx12`` repeaters every 100 um, starting at the net's driver and running along the spine's
middle. A chain costs about 0.55 ps/um with its pin buffer in these estimates, so the end tiles
still come about 200 ps after this target. Run 51 builds the tile's tree of SLVT buffers, which
brought the tile's target arrival at the registers from 398.9 to 326.6 ps at the tree step, so
the top's target rises by about 70 ps; the remaining lateness of the end tiles is open.

Settings for run 31: ``CTS_ARGS`` with clusters of 12 within 20 um, a ``BUFx12`` at each tile
clock pin, and the repeater chains (``flow/scripts/top_clock_attach.tcl``).
