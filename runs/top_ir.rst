Top static drop with the tiles' current along their pins (run 30)
=================================================================

The top's whole sign-off run of run 30 read 8.05% on VDD and 8.35% on VSS against the top's
share of 2.0%, once each tile drew its sign-off power of 155.5 mW (an estimate from the
fakeram views). We read the check's own current file (``ir/VDD.current.csv`` of that run) to
find where the drop builds up.

Cause
-----

The analysis draws a hardened block's current at the middle of each of its pin shapes. The
tile's supply pins are its M6 straps, 165 of each rail, one track (32 nm) wide and as long as
the tile, so 11.9 ohm/um. In the current file every ampere of ``u_tile2`` enters the tile
through the 330 M6 segments that end at x = 102.72 um, the middle of the straps::

  M6 segments ending at x = 102.72 um in u_tile2     330     0.2222 A
  M6,99.2240,785.1680,M6,102.7200,785.1680,1.031e-03   (3.5 um, about 43 mV)

The nearest M7 strap of the west tiles lies 3.5 um from the middle, and each pin carries about
1 mA along those 3.5 um. The east tiles, mirrored, have an M7 strap 0.66 um from the middle and
read about 30 mV. The rest of the grid carries the current with little loss: the M8 segments
that feed the middle column carry 12.4 mA each.

The tile's cells draw their current along the whole strap, through the VIA56 cuts onto the M5
straps every 5.4 um, and the tile's own analysis (0.92%, run 50) covers the drop inside the
tile. The check's model therefore puts the whole current of a tile on 3.5 um of one-track wire
that in the silicon carries a small part of it. This is a limit of the check's model for a
block whose pins are long one-track straps, and it stays open in signoff/pending as
``ulsc_top:ir``, with the reason starting ``tool:``.

Own analysis
------------

``make top-ir`` (``scripts/targets/top_ir.tcl``) stands in. It runs OpenROAD's static analysis
on the top's final database with the kit's layer resistances (M8 and M9 from the extraction
rules), the pins of the top on M9 as sources, the standard cells at their typical-corner power
with the func SDC, and each tile's sign-off power cut over its pins: every M6 pin is cut into
38 pieces of about 5.4 um, each piece is a sink of its own drawing an equal share (24.8 uW), and
the tile itself leaves the supply nets. ``make top-ir-bad`` is the same analysis with the tile
drawing its power at the middle of each pin, as in the check, and must fail.

===================  ======================  ======================
Case                 VDD                     VSS
===================  ======================  ======================
along the pins       7.00 mV (1.00%), pass   7.58 mV (1.08%), pass
at the pin middles   55.13 mV (7.88%), fail  57.54 mV (8.22%), fail
sign-off, run 30     56.3 mV (8.05%)         (8.35%)
===================  ======================  ======================

With the current along the pins, the worst VDD point is a clock buffer of the spine's north end
(229.4, 1078.1 um) and the worst VSS point a filler at the south end, both outside the tiles.
The bad case comes within 0.2 points of the check's figure, so the two analyses agree on the
same model, and the pieces alone make the difference. Each run took 8 minutes and 4.4 GB.

Not done
--------

- The tile views of run 51 and a top run 31 are not made, so the analysis is of run 30.
- The pieces draw equal current. Cells are not spread evenly under the straps (the macros draw
  through their own M4 bars onto M5), so the true share of each piece varies. The tile's own
  analysis covers that side.
- The bumps of the plan (a 40 um pitch on each rail, 16 um pads) are not modelled; the top's M9
  pins are the sources, as in the check.

Top fed at the bumps (top run 35, placed)
=========================================

Both drop analyses of the top fed each rail over its M9 pins, which are the whole M9 straps, so
every point of a strap was held at the supply. The plan feeds the top from bumps on M9, 16 um pads
on a 40 um pitch for each rail (design review R22). ``flow/floorplan/bumps.toml`` now gives that array
(integration notes, Supply). The top's sign-off configuration takes its ``[power]`` sources from
it, three points on the strap under each pad, written by ``scripts/bump_sources.py`` and held to
the plan by ``make check-bump-sources``. ``make top-ir`` feeds each rail through a source file of
the same bumps, in which every M9 node of the rail under a pad is a source. OpenROAD's own bump
pattern (``-source_type BUMPS``) was not used, since it starts at the die's corner and serves only
a net without pins.

What was run
------------

``make top-ir`` with the bumps and with ``TOP_IR_SOURCES=pins`` (the whole straps, as before), and
``make top-ir-bad``, all on a copy of top run 35's placed database (``3_place.odb``) with its tile
landing view (6,909 VDD and 6,600 VSS pin shapes a tile). No tile sign-off report of the same build
existed, so each tile drew 157.1 mW, the power of tile run 57e that top run 34's sign-off used,
typed into a stand-in report. The spine's cells draw their typical-corner power at the func SDC's
default activity, 1.28 W in all with the tiles. The figures are estimates, since the tiles' power
rests on the fakeram views, which are typical only. Each run took 5 to 6 minutes at 3.5 to 3.7 GB.

.. code-block:: text

   VDD: 297 bumps from the floorplan plan
   [INFO PSM-0015] Reading location of sources from: .../top_ir/VDD.vsrc.
   TOP_IR VDD worst drop 12.10 mV (1.73%) at ir_sink_u_tile2_VDD_966 at (204.3920, 587.0240), 83031 terminals
   TOP_IR VSS worst drop 12.06 mV (1.72%) at ir_sink_u_tile7_VSS_2939 at (439.2000, 132.4320), 80559 terminals
   TOP_IR PASS against 2.0% (current over the tile pin shapes, fed at the bumps)

.. list-table:: Worst static drop of the top, tiles at 157.1 mW (estimate)
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - fed over the whole M9 straps (``TOP_IR_SOURCES=pins``)
     - 5.92 mV (0.85%)
     - 4.73 mV (0.68%)
   * - fed at the bumps (``make top-ir``)
     - 12.10 mV (1.73%), pass
     - 12.06 mV (1.72%), pass
   * - at the bumps, worst tile pin of the west (R0) / east (MY) tiles
     - 12.10 / 11.94 mV
     - 7.81 / 12.06 mV
   * - at the bumps, current at the middles of whole straps (``make top-ir-bad``)
     - 47.68 mV (6.81%), fail
     - 48.38 mV (6.91%), fail
   * - sign-off of top run 34, routed, fed over the whole straps
     - 0.84%
     - 0.92%

Fed at the bumps, the drop is about twice the figure over the whole straps, 1.73% against the
top's share of 2.0%, which leaves 1.9 mV. The review's model gave about 1.5%. Over the whole
straps the worst points were spine registers at the south end. At the bumps the worst VDD point
is the landing on the spine edge of tile 2 (x = 204.39 um), 20 um from the VDD columns on either
side, and every tile reads within 0.4 mV of it.

The VSS figure shows the asymmetry of the VSS columns. The outer VSS landings of the east tiles
(x = 439.2 um) lie 24.7 um from the easternmost VSS column (414.544 um), and the VSS strap at
434.544 um between them has no bump. Those landings read 12.03 to 12.06 mV. The outer landings
of the west tiles lie 4.7 um from the westmost column (14.544 um), and the west tiles read at
most 7.81 mV. The copies of a pair thus differ by 4.3 to 4.6 mV, against the 0.2 mV of the
review's model. Columns taken 10 um east of the axis instead would move the difference onto the
west tiles, and the die's worst point is on VDD either way.

With the whole straps, the run reads 0.85% and 0.68%, near top run 34's routed sign-off (0.84%
and 0.92%), which read another database with the check's own resistances. The bad case still
fails with the bumps.

Not done
--------

- Sign-off's ir check with the bump sources has not run. It needs a routed top, and the next
  routed top is the run that covers R22. It feeds each bump at three points on the strap and our
  analysis at every M9 node under the pad, so the check may read a little higher. Over the whole
  straps the check read VSS 0.24 points above this analysis (on run 34 against run 35). The same
  gap on the bump figure would give about 1.96%, at the edge of the share.
- The database is placed, not routed. The supply grid is complete from the floorplan, but the
  spine's cells are at placement, before the tree and repairs.
- Each tile draws run 57e's sign-off power, spread equally over its landings, not the power of
  the tile in this build. No MBIST activity has been through the analysis (R24).
- A bump is an ideal source. The resistance of the bump and what lies beyond it are outside the
  top's share.
