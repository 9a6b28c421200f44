# Small databases for the SLVT and channel scripts to fail on. TARGETS_LEVEL chooses the level:
# - ulsc_tile: ten cells, four of them SLVT (40%)
# - ulsc_top: two cells and eight tile instances in two columns, with a 14.016 um channel
#   between pairs 1 and 2
set level $::env(TARGETS_LEVEL)
set target $::env(TARGETS_DATABASE)
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set block [odb::dbBlock_create $chip $level]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# CELLS
if {$level eq "ulsc_tile"} {
  set cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_SL
    NAND2xp5_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
} else {
  set cells {INVx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
}
set index 0
foreach master $cells {
  odb::dbInst_create $block [$db findMaster $master] cell_$index
  incr index
}

# TILES
# A tile master of 100 x 120 um. Pairs stand 11.904 um apart, except pairs 1 and 2.
if {$level eq "ulsc_top"} {
  set lib [odb::dbLib_create $db ulsc_blocks [ord::get_db_tech]]
  set tile [odb::dbMaster_create $lib ulsc_tile]
  $tile setType BLOCK
  $tile setWidth [um 100]
  $tile setHeight [um 120]
  $tile setFrozen
  $block setDieArea [odb::new_Rect 0 0 [um 240] [um 540]]
  set y 530
  foreach pair {0 1 2 3} gap {11.904 14.016 11.904 0} {
    set y [expr {$y - 120}]
    foreach side {0 1} x {0 140} orient {R0 MY} {
      set inst [odb::dbInst_create $block $tile u_tile[expr {2 * $pair + $side}]]
      $inst setOrient $orient
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus FIRM
    }
    set y [expr {$y - $gap}]
  }
}

write_db $target
