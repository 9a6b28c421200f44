source $::env(ULSC_SCRIPTS)/plan.tcl

# TILES BY QUERY
# Tile n is the last number in its instance name. Pair n/2 counts from the north, the even
# tile is the west one, placed R0, and the odd one the east one, placed MY.
set plan [ulsc_plan]
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ulsc_tile"} continue
  lappend tiles [list [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst]
}
if {[llength $tiles] != 8} {
  utl::error FLW 903 "Found [llength $tiles] tile instances, expected 8"
}
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry index inst
  lassign [dict get $plan tiles $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "Tile $index [$inst getName] at $x $y $orient"
}

# SOFT BLOCKAGES
# Global placement keeps spine logic out of the channels between tiles, though repair may still put
# repeaters there for the wires from the west edge.
set block [ord::get_db_block]
foreach rect [dict get $plan soft] {
  lassign $rect x1 y1 x2 y2
  [odb::dbBlockage_create $block [ulsc_dbu $x1] [ulsc_dbu $y1] [ulsc_dbu $x2] [ulsc_dbu $y2]] setSoft
}

source $::env(ULSC_SCRIPTS)/south_row.tcl
