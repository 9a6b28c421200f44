source $::env(ULSC_SCRIPTS)/plan.tcl

# MACROS BY QUERY
# Data macros are keyed by their buffer and bank instance names, weights and tables by their
# order of name. Each gets the slot that the floorplan generator derived from the data flow.
# An index is the number in the first hierarchy level that names the word, or else in the
# generate scope just above that level.
proc ulsc_index {name word} {
  set parts [split [string map {\\ ""} $name] "/."]
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {![string match "*$word*" [lindex $parts $i]]} continue
    if {[regexp {(\d+)} [lindex $parts $i] -> index]} {
      return $index
    }
    if {$i > 0 && [regexp {(\d+)} [lindex $parts [expr {$i - 1}]] -> index]} {
      return $index
    }
  }
  return ""
}

set plan [ulsc_plan]
set slots [dict get $plan slots]
set block [ord::get_db_block]
set keys [dict create]
set weights {}
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set buffer [ulsc_index $name buf]
      set bank [ulsc_index $name bank]
      if {$buffer eq "" || $bank eq ""} {
        utl::error FLW 901 "Data macro $name names no buffer and bank"
      }
      dict set keys data/$buffer/$bank $inst
    }
    fakeram_256x128 { lappend weights [list $name $inst] }
    fakeram7_256x32 { lappend tables [list $name $inst] }
  }
}
set index 0
foreach entry [lsort -index 0 $weights] {
  dict set keys weight/$index [lindex $entry 1]
  incr index
}
set index 0
foreach entry [lsort -index 0 $tables] {
  dict set keys table/$index [lindex $entry 1]
  incr index
}
if {[lsort [dict keys $keys]] ne [lsort [dict keys $slots]]} {
  utl::error FLW 902 "Macros found ([lsort [dict keys $keys]]) do not fill the slots ([lsort [dict keys $slots]])"
}

# PLACEMENT
dict for {key inst} $keys {
  lassign [dict get $slots $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "Macro $key [$inst getName] at $x $y $orient"
}

# SOFT BLOCKAGES
# Global placement leaves the first 2 um in front of every macro pin face and the table pocket
# empty, so that the pins stay reachable. The detailed placer and repair may still use them
# for the SRAM hold buffers.
foreach rect [dict get $plan soft] {
  lassign $rect x1 y1 x2 y2
  [odb::dbBlockage_create $block [ulsc_dbu $x1] [ulsc_dbu $y1] [ulsc_dbu $x2] [ulsc_dbu $y2]] setSoft
}

source $::env(ULSC_SCRIPTS)/south_row.tcl
