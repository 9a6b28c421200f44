# TILE CLOCK PINS ON THE REGISTER TREE
# Each tile's registers are clocked its insertion delay after its clock pin, so the pin joins
# the tree net whose arrival at the pin comes nearest to the spine registers' mean arrival less
# that delay. The unbuffered wire to the pin added 0.58 ps/um in run 28.
set block [ord::get_db_block]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# Insertion delay of the tile's own tree, from its slow view
set insertion ""
set view [open $::env(ULSC_TILE_ABSTRACT)/ulsc_tile_slow.lib]
set text [read $view]
close $view
if {[regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  puts [format "Tile insertion delay from the slow view: %.1f ps" $insertion]
} else {
  utl::error FLW 921 "No max_clock_tree_path for clk in the tile's slow view"
}

# Late arrival of the rising edge, in ps
proc ulsc_late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean late arrival at the spine's registers
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [ulsc_late_arrival $pin]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  utl::error FLW 922 "No register arrival on clk"
}
set mean [expr {$total / $count}]
set target [expr {$mean - $insertion}]
puts [format "Spine registers: %d, mean arrival %.1f ps, tile pin target %.1f ps" $count $mean $target]

# Tree nets below the clock port, through buffers and inverters only
set nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set candidates {}
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} continue
  set arrival [ulsc_late_arrival $driver_pin]
  if {$arrival eq ""} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  lappend candidates [list $net $arrival $points]
}

# Arrival at the pin: the net's own plus the wire to the pin, within 120 um, the nearer the
# better, and the buffer at the pin. Without that buffer the wire alone drove the pin, at up to
# 317 ps of slew at TT (run 30), which the tile's view does not see but its first clock buffer
# does.
set pin_buffer_delay 20.0
set attached {}
set dbu [$block getDbUnitsPerMicron]
foreach entry $::ulsc_tile_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost Inf
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance Inf
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    if {$distance > 120.0} continue
    set cost [expr {abs($arrival + 0.58 * $distance + $pin_buffer_delay - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 923 "No tree net within 120 um of [[$pin getInst] getName]/clk, left on the clock root"
    $pin connect $root
    continue
  }
  lassign $best net arrival distance
  $pin connect $net
  lappend attached [list [[$pin getInst] getName] $pin_x $pin_y]
  puts [format "%s on %s: net arrival %.1f ps, %.1f um away" [[$pin getInst] getName] [$net getName] $arrival $distance]
}

# BUFFERS AT THE TILE PINS
estimate_parasitics -placement
set pin_buffers 0
foreach entry $attached {
  lassign $entry tile pin_x pin_y
  set tile_pin [sta::find_pin "$tile/clk"]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tile_pin \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_tile_$pin_buffers -net_name clknet_tile_$pin_buffers
  [sta::sta_to_db_net [get_nets -of_objects $tile_pin]] setSigType CLOCK
  incr pin_buffers
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::ulsc_tile_clocks {
  set pin [lindex $entry 0]
  set name "[[$pin getInst] getName]/clk"
  puts [format "%s arrival %.1f ps, target %.1f ps" $name [ulsc_late_arrival [sta::find_pin $name]] $target]
}
