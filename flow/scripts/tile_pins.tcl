source $::env(ULSC_SCRIPTS)/plan.tcl

# PORTS BY INTERFACE
# Ports are taken from the netlist and ordered by the prefixes of the floorplan settings, north
# to south. A port that matches no prefix goes after the test group, so it still lands on the
# spine edge.
set plan [ulsc_plan]
set order [dict get $plan pin_order]
set spare_rank [expr {[lsearch $order scan_en] + 0.5}]
set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set rank $spare_rank
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {[string match "[lindex $order $i]*" $name]} {
      set rank $i
      break
    }
  }
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  lappend ports [list $rank $base $bit $name]
}
set ports [lsort -real -index 0 [lsort -integer -index 2 [lsort -index 1 $ports]]]

# PINS ON THE SPINE EDGE
# One pitch of four M4 tracks, centred on the long east edge of the R0 copy.
set pitch [dict get $plan pin_pitch]
set x [dict get $plan width]
set span [expr {([llength $ports] - 1) * $pitch}]
set first [expr {[dict get $plan height] / 2.0 + $span / 2.0}]
# onto an M4 track
set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
set y $first
foreach port $ports {
  place_pin -pin_name [lindex $port 3] -layer [dict get $plan pin_layer] \
    -location [list $x [format %.3f $y]] -pin_size {0.096 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts "Placed [llength $ports] pins on the east edge from y [format %.3f $first] to [format %.3f [expr {$y + $pitch}]]"
