Tile supply grid: the cut-off VDD of run 50 and its repair
==========================================================

The flow's final report of run 50 stopped at its drop analysis (``PSM-0069``, VDD not
connected), and the sign-off layout group of the same database failed ``grid`` on both nets:
2,000 VDD pins and shapes cut off (the list starts at the SRAMs' VDD pins) and 148 VSS pins and
shapes (fill, taps and end caps of the lowest row). This record gives the cause of each and the
change made.

VDD: a supply pin on an M6 strap without a cut
----------------------------------------------

The same failure shows on the floorplan database (``2_4_floorplan_pdn.odb``), so it comes from
the grid and not from routing. Probes on that database:

- A union of every VDD supply shape by overlap, cuts joining their two layers, gives one
  component of 64,958 shapes (all M1 and M2 rails, every via stack, all 37 M5 straps and 161 of
  the M6 straps) and two loose M6 straps: the first strap at y = 0.064 um and the last at
  y = 251.968 um. The M5 straps end at 0.247 and 251.933 um, so these two cross none and get no
  cut.
- ``check_power_grid -error_file`` caps its list at 10,000 shapes and 1,000 messages a kind, so
  the lists that the flow and sign-off printed showed only the first region. With every shape
  below M5 removed, the analysis still reported 164 of the 165 VDD straps as unconnected: it
  starts from one pin shape, here the loose strap at y = 0.064 um, and everything else reads as
  cut off from it. VSS passed the same probe, because its first strap crosses its M5 straps.

Change: ``tile_m6_straps.tcl`` leaves out a strap that crosses no M5 strap, together with its pin
shape (run 51 on). Such a strap carries no current in any case.

VSS: the rail on the die's south edge
-------------------------------------

The rows start on the die's south edge (the core is the whole outline), and the grid drew the
lowest VSS rail there (y = -0.009 to 0.009 um) but no via stack onto it, since a stack would
stand out of the die. The cells of that row, in run 50 only 135 fill cells, 5 taps and 4 end caps,
had no supply.

Change: ``tile_macros.tcl`` removes the row along the south edge before the taps and the grid
(run 51 on). The macros start 48 nm above that edge, so no macro loses a row beside it.

Repair of run 50 by the ECO stage
---------------------------------

``power_repair.tcl`` mends a finished database of the older floorplans in the same two ways: it
removes M6 straps that reach no cut, with their pin shapes, and the cells, rails and row of the
south edge, and it stops if a logic cell stands in that row. It changes no signal wire. The tile's
ECO stage runs it first (``ULSC_ECO_POWER = 1``). Run 50 went through the stage with its timing
repair turned off (``ULSC_ECO_TIMING = 0``), since the top's detailed route held the memory that
the stage's detailed route would need:

.. code-block:: text

   ECO before       slow  WNS    -65.69  TNS   -6813.51  worst hold    -18.70  hold TNS    -253.84
   ECO before       fast  WNS      0.00  TNS       0.00  worst hold    -15.06  hold TNS    -345.51
   Power repair: 2 M6 straps without a cut, 144 cells and 4 rails of the south row removed

The same repair on the floorplan database and then on run 50's final database gave
``All shapes on net VDD are connected`` and the same for VSS; a second call on the repaired
floorplan found nothing to do. The flow's final report of the repaired database then passed its
connectivity check on VDD (``PSM-0040``).
