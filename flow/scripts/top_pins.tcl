source $::env(ULSC_SCRIPTS)/plan.tcl

# PORTS BY EDGE
# Ingress and control enter the north end of the spine, egress leaves the south end. The rest
# enters on the west edge at its openings (the end strips and the channel mouths, north to
# south): the clock, the resets, test and the ring at the middle channel, each tile pair's scan
# chains at the mouth nearest to it, and the spine's scan chains spread over all five openings
# as the floorplan settings share them out, since each chain is stitched within its own band of
# the 1 mm spine. Bits of a bus stay in order.
set plan [ulsc_plan]
set north {}
set south {}
set openings [dict create 0 {} 1 {} 2 {} 3 {} 4 {}]
set scan_opening [dict get $plan scan_opening]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set entry [list $base $bit $name]
  if {[string match in_* $name] || [string match ctl_* $name]} {
    lappend north $entry
  } elseif {[string match eg_* $name]} {
    lappend south $entry
  } elseif {$base in {scan_in scan_out} && $bit >= 8} {
    dict lappend openings [expr {($bit - 8) / 64 == 0 ? 1 : 3}] $entry
  } elseif {$base in {scan_in scan_out}} {
    dict lappend openings [lindex $scan_opening $bit] $entry
  } else {
    dict lappend openings 2 $entry
  }
}

proc ulsc_sorted {entries} {
  return [lsort -integer -index 1 [lsort -index 0 $entries]]
}

# NORTH AND SOUTH, ON M5 ACROSS THE SPINE
lassign [dict get $plan spine] spine_west spine_east
set pitch [dict get $plan pin_pitch]
foreach {edge entries} [list north $north south $south] {
  set y [expr {$edge eq "north" ? [dict get $plan height] : 0.0}]
  set span [expr {([llength $entries] - 1) * $pitch}]
  set x [expr {($spine_west + $spine_east) / 2.0 - $span / 2.0}]
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  foreach entry [ulsc_sorted $entries] {
    place_pin -pin_name [lindex $entry 2] -layer M5 -location [list [format %.3f $x] $y] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# WEST, ON M4 AT THE OPENINGS
# An opening holds its pins at the widest pitch of whole M4 tracks that fits.
dict for {opening entries} $openings {
  lassign [lindex [dict get $plan openings] $opening] lower upper
  set room [expr {$upper - $lower - 1.0}]
  set tracks [expr {max(1, int($room / 0.048 / max(1, [llength $entries] - 1)))}]
  set step [expr {min(4, $tracks) * 0.048}]
  set span [expr {([llength $entries] - 1) * $step}]
  set y [expr {($lower + $upper) / 2.0 + $span / 2.0}]
  set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  foreach entry [ulsc_sorted $entries] {
    place_pin -pin_name [lindex $entry 2] -layer M4 -location [list 0.0 [format %.3f $y]] -pin_size {0.096 0.024} -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  puts "Opening $opening: [llength $entries] pins at [format %.3f $step] um"
}
