Top bring-up
============

The top was synthesized, floorplanned and placed with the eight tiles as one hardened block,
described by views written from the placed tile (placed before its post-placement repair in the
first attempt, after it in the second).

Floorplan
---------

With the tile at 205.44 x 252.288 um, the generator gives a die of 451.2 x 1,085.184 um: a spine
of 40.128 um, channels of 11.904 um (62 M6 groups, the largest under 12 um) and strips of
20.16 um at the north and south ends. The tiles sit at x = 0 (R0) and x = 245.568 um (MY), all
origins on the 0.192 um grid. Ingress and control pins take M5 at the north end of the spine,
egress the south end. The 297 west pins sit at the three channel mouths: 128 scan pins of tiles
0 to 3 at the first mouth and of tiles 4 to 7 at the third, at the M4 pitch of 0.048 um, and the
clock, resets, test, ring and spine scan pins at the middle one at 0.192 um.

The grid has M1 and M2 rails, M5 and M6 straps in the spine, and M7 (0.544 um), M8 and M9
(1.6 um, 20 um pitch) over the whole die. The M7 straps drop onto every M6 strap of the tiles,
25,080 cuts for each net.

The tile's clock view
---------------------

The first placement of the top read a worst slack of -4,010 ps, at the tiles' own inputs::

  u_tile7/scan_en (ulsc_tile)          -2969.46 1041.34 -4010.80 (VIOLATED)
  ...
  -3309.38 -2447.48   macro clock tree delay
  -521.98 -2969.46   library setup time

The view of the unclocked tile held a clock tree delay of 3.3 to 4.3 ns: the clock port's
driving cell from the SDC (BUFx8) drove the single clock net to 10,640 pins, about 5 pF.
Neither ``set_ideal_network`` nor ``set_drive 0`` removed it. The views are now written from the
SDC in an abstract mode without port drivers (which the timing notes also ask for, since the
driver enters every arc), and with the unbuffered clock wire taken without resistance. The clock
tree delay in the view became 0 and the setup of ``scan_en`` 516 ps.

A top that is placed before the tile has its tree must therefore be retimed against views from
the tile's tree. These views are estimates.

Placement
---------

With the corrected views the spine placed with a worst slack of -407.8 ps and a TNS of
-174,253 ps at the slow corner (ideal clocks). Hold is met by 17 ps. The spine has 16,602 cells
(2,389 um2) after placement, 24.0% of them SLVT. The worst paths all end in the egress merge at
the south end::

  u_tile0/dout_valid (ulsc_tile)                              258.19
  ... 11 buffers along the spine ...                           796.03
  u_egress_merge/_871_ ... _895_                              1239.37
  u_egress_merge/grant[1]$_SDFFE_PN0P_/D               slack  -407.83

The valid of the northern pair's station reaches the round-robin arbiter at the port register
through logic and about 1 mm of wire in the same cycle as the arbitration. Each station should
register what it offers next to its pair, so that only a register-to-register hop of the spine's
length remains in front of the arbiter. ``u_egress_merge/u_port/skid_data`` (-315 ps) has the
same cause.

Global placement did not reach its routing target either: its estimate had 40.3% of the top's
tiles overflowed (``GPL-0089``). The spine is 40 um wide between blocks that close M1 to M6, so
all of the ingress, control and egress buses and the ring run in it. Global routing in the next
pass will show whether the spine needs to be wider or the buses must use the reserved M6 tracks
over the tiles.
