source $::env(ULSC_SCRIPTS)/plan.tcl

# PORTS BY EDGE
# Ingress and control enter the north end of the spine, egress leaves the south end. The rest
# enters on the west edge at the channel mouths: the clock, the resets, test, the ring and the
# spine's scan chains at the middle channel, each tile pair's scan chains at the mouth nearest
# to it. Bits of a bus stay in order.
set plan [ulsc_plan]
set north {}
set south {}
set mouths [dict create 0 {} 1 {} 2 {}]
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
  } elseif {[string match scan_* $name] && $bit >= 8} {
    dict lappend mouths [expr {($bit - 8) / 64 == 0 ? 0 : 2}] $entry
  } else {
    dict lappend mouths 1 $entry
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

# WEST, ON M4 AT THE CHANNEL MOUTHS
# A mouth holds its pins at the widest pitch of whole M4 tracks that fits.
dict for {mouth entries} $mouths {
  lassign [lindex [dict get $plan mouths] $mouth] lower upper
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
  puts "Mouth $mouth: [llength $entries] pins at [format %.3f $step] um"
}
