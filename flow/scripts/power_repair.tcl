# POWER REPAIR OF A FINISHED TILE
# Mends two faults of the tile's supply grid that floorplans before the south-row and strap
# rules had (see tile_macros.tcl and tile_m6_straps.tcl), and changes nothing on a tile built
# with those rules:
# - An M6 supply strap that reaches no M5 strap (near the south and north edges, beyond the
#   ends of the M5 straps) has no cut onto it from below or above. The drop analysis starts from one supply pin, and when that
#   pin is such a strap the whole net reads as cut off. The strap and its pin shape are removed.
# - The rail along the die's south edge has no via stack, since a stack there would stand out of
#   the die, so the cells of that row have no supply. The row must hold only fill, taps and end
#   caps; they, the row and its rails are removed. A logic cell there stops the repair.
# Nothing here touches a signal wire, so the routing stays as it is.

proc ulsc_power_repair { block } {
  set die [$block getDieArea]
  set south [$die yMin]
  set removed_straps 0
  set removed_cells 0
  set removed_rails 0
  set removed_pins 0

  # STRAPS WITHOUT A CUT
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "power repair: no net $name"
    }
    set cuts {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          if { "M6" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] } {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif { [[$box getTechLayer] getName] eq "M6" } {
          lappend straps $box
        }
      }
    }
    set loose {}
    foreach box $straps {
      set reached 0
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        if { $x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin] } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        lappend loose [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed_straps
      }
    }
    if { [llength $loose] == 0 } {
      continue
    }
    # A pin is rebuilt without the shapes of the removed straps.
    set term [$block findBTerm $name]
    if { $term == "NULL" } {
      continue
    }
    foreach pin [$term getBPins] {
      set kept {}
      set dropped 0
      foreach box [$pin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { [lsearch -exact $loose $rect] >= 0 } {
          incr dropped
        } else {
          lappend kept [list [$box getTechLayer] {*}$rect]
        }
      }
      if { $dropped == 0 } {
        continue
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      if { [llength $kept] == 0 } {
        continue
      }
      set pin [odb::dbBPin_create $term]
      $pin setPlacementStatus $status
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
    }
  }

  # SOUTH ROW
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if { $y != $south } {
      continue
    }
    set box [$row getBBox]
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if { [$ibox yMin] != $south || [$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] } {
        continue
      }
      set master [$inst getMaster]
      if { !([$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} || [string match "TAPCELL*" [$master getName]]) } {
        error "power repair: [$inst getName] ([$master getName]) stands in the south row"
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach rail [$swire getWires] {
          if { [$rail isVia] || [[$rail getTechLayer] getName] ni {M1 M2} } {
            continue
          }
          set centre [expr { ([$rail xMin] + [$rail xMax]) / 2 }]
          if { [$rail yMin] < $south && [$rail yMax] > $south && $centre >= [$box xMin] && $centre <= [$box xMax] } {
            odb::dbSBox_destroy $rail
            incr removed_rails
          }
        }
      }
    }
    odb::dbRow_destroy $row
  }
  # Pieces of the south rail beyond the rows' ends go as well once the rows are gone, and so do
  # the pin shapes that the grid drew where that rail met the die's edge.
  if { $removed_cells > 0 || $removed_rails > 0 } {
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach rail [$swire getWires] {
          if { ![$rail isVia] && [[$rail getTechLayer] getName] in {M1 M2} && [$rail yMin] < $south && [$rail yMax] > $south } {
            odb::dbSBox_destroy $rail
            incr removed_rails
          }
        }
      }
      set term [$block findBTerm $name]
      if { $term == "NULL" } {
        continue
      }
      foreach pin [$term getBPins] {
        set kept {}
        set dropped 0
        foreach box [$pin getBoxes] {
          if { [[$box getTechLayer] getName] in {M1 M2} && [$box yMin] < $south && [$box yMax] > $south } {
            incr dropped
          } else {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if { $dropped == 0 } {
          continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        incr removed_pins $dropped
        if { [llength $kept] == 0 } {
          continue
        }
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus $status
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
      }
    }
  }
  puts "Power repair: $removed_straps M6 straps without a cut, $removed_cells cells, $removed_rails rails and $removed_pins pin shapes of the south row removed"
}
