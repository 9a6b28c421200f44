ECO stage
=========

The last timing misses of a routed level are repaired on its routed database by
``make tile-eco`` or ``make top-eco`` (``flow/eco.mk``, ``flow/scripts/route_eco.tcl``). The stage
reads ``6_final.odb`` with sign-off's parasitics of each corner where they are newer than the
database, else the flow's ``6_final.spef``, and writes a flow variant of its own (``eco``), so the
routed database it starts from is kept. The flow then writes that variant's final report and GDS.

The steps are the usual ones for an ECO on a routed block: fillers removed, incremental global
route opened, setup repair, hold repair to 5 ps, detailed placement with every unchanged cell
locked, the wires of changed nets destroyed, incremental global route closed, detailed route,
antenna repair, fill and supply connection. The stage fails when the router leaves a violation
or an unrouted net, so the GDS is written only from a clean route.

Ahead of the timing repair the stage also renames any net that carries an instance's name,
mends the supply grid when ``ULSC_ECO_POWER = 1`` (``power_repair.tcl``, see
``runs/tile_supply_grid.rst``), buffers each output port that a register or gate drives straight
(the flow's ``BUFx2_ASAP7_75t_L``, at the port), and runs ``repair_design`` for slew and
capacitance. ``ULSC_ECO_TIMING = 0`` leaves timing, placement and routing alone, for a stage that
only mends the grid. ``ULSC_ECO_KNOWN_VIOLATIONS`` names router violations that the input database
already had and that the ECO cannot remove; the stage fails on any beyond them.

Two points differ from the flow's own repair:

- Setup repair resizes, swaps pins and threshold voltages and clones, but inserts no buffer. On a
  routed database the resizer builds its buffer trees from global routes, and the nets that
  already carry wires have none, so buffering stops the tool (RSZ-0074). Hold repair still inserts
  buffers.
- Cell inputs that the hold repair leaves short of its margin at the fast corner are padded on
  their own, one ``BUFx2`` at a time beside the cell, at most twelve, while the input's own paths
  keep the setup margin plus 30 ps at the slow corner. The repair pads an input only where the
  driving cell keeps its setup margin on all its paths, which a scan flop whose output also feeds
  the logic often does not (tile run 62, ``runs/tile_run62.rst``).
- Before those pads, the cells of each input's worst fast-corner path that are not registers are
  swapped to a slower threshold flavour of the same footprint (SLVT to LVT to RVT), from the
  input back, one flavour at a time, and a swap is taken back where a path through the cell or
  through a driver of its inputs keeps less than the pad setup margin at the slow corner. A swap
  costs a few picoseconds where a ``BUFx2`` pad costs about 20 ps at SS (``BUFx2_ASAP7_75t_L``
  23.2 ps at SS and 12.8 ps at FF into one flop input, the flow's Liberty), so it serves inputs
  whose window is narrower than a pad, as the ingress data inputs of tile run 65, and it keeps
  the cell's wires. ``ULSC_ECO_HOLD_SWAPS = 0`` leaves it out. It was run on tile run 66's global
  route database, with the global route's parasitic estimates written as SPEF and read back as
  the stage reads its parasitics, on the 69 endpoints short of 5 ps at FF: 85 swaps kept and 63
  taken back by the setup check, 93 s; the worst hold at FF went from -13.0 to -5.8 ps with the
  worst setup at SS unchanged (-29.3 ps, the butterfly), and 16 of the 42 ingress data inputs
  stayed short, where their setup left no room for a swap. With the resizer's own estimates
  instead of SPEF, a swapped cell's nets were estimated again without their wires and the figures
  came out wrong (a weight macro input read -42.8 ps where the SPEF gives +3.5 ps after the same
  two swaps); the stage reads SPEF, so it times a swap on the wires it has.
- The stage writes its database before the detailed route (``6_eco_groute.odb``, with the
  guides). If the router stops on a pin without an access point (DRT-1231), the stage lists the
  named pins' nets, leaves the marker ``6_eco_resume`` and fails; ``eco.mk`` then runs it again,
  at most three times, with ``ULSC_ECO_RESUME = 1``, which reads that database, destroys the
  listed nets' wires and routes. A second route in the stopped session instead started from the
  stopped route's state and never left its violations (tile run 62e).

Exercise on the flow's example design
-------------------------------------

No routed tile or top existed when the stage was written, so it was run on the flow's own ASAP7
example (gcd, 394 cells) with both corners and a clock of 1,290 ps, tight enough to leave setup
and hold misses after routing. Figures are the flow's own extraction, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Slow WNS / TNS (ps)
     - -57.3 / -57.3
     - -28.1 / -28.1
   * - Worst hold, slow / fast (ps)
     - -17.1 / +20.0
     - +27.1 / +38.4
   * - Cells
     - 394
     - 416 (22 inserted, 3 resized)
   * - Router violations
     - 0
     - 0 (19, 14, 14, 0 over its rounds)
   * - KLayout DRC
     - 18 (the example's own)
     - 18, the same rules

The stage failed as it must on a missing database (make exits 2) and on a pin blocked by an
obstruction with the router held to five rounds (four violations left, no GDS). The DRT-1231
branch was first run against a stand-in router that raises that error; the tile's ECO stages of
run 62 met it on the real router (``runs/tile_run62.rst``).

Open
----

- Sign-off's parasitics were not read in the exercise on the example; on the tile they were (see
  ``runs/first_signoff.rst``).
- With every unchanged cell locked, detailed placement failed in one harsher exercise (DPL-0036),
  and the stage placed again with every cell free. The route was then clean, but setup fell back
  from -32.8 ps to -57.9 ps.
- ``top-eco`` merges the tile's GDS of the ECO variant (``ULSC_TILE_GDS`` in the top's
  configuration).
