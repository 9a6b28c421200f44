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
  lassign [$driver getAvgXY] found driver_x driver_y
  lappend candidates [list $net $arrival $points [list $driver_x $driver_y]]
}

# Arrival at the pin: the net's own, the way to the pin and the buffer at the pin. Within 120 um
# a plain wire takes the clock there; further away, up to 500 um, a chain of BUFx12 repeaters
# every 100 um, so that the end tiles can reach the tree's upper levels near the spine's middle
# (their nearest nets arrived 260 ps after the target in run 30). Without the buffer at the pin
# the wire alone drove the pin, at up to 317 ps of slew at TT (run 30), which the tile's view
# does not see but its first clock buffer does.
set pin_buffer_delay 20.0
set wire_rate 0.58
set chain_rate 0.36
set chain_step 100.0
set attached {}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach entry $::ulsc_tile_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost Inf
  foreach candidate $candidates {
    lassign $candidate net arrival points driver
    set distance Inf
    set nearest ""
    foreach point $points {
      lassign $point x y
      set d [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$d < $distance} {
        set distance $d
        set nearest $point
      }
    }
    # A chain starts at the net's driver, since a long wire from the driver to a far sink is slow.
    if {$distance > 120.0} {
      set nearest $driver
      lassign $driver x y
      set distance [expr {(abs($x - $spine_x) + abs($y - $pin_y) + abs($spine_x - $pin_x)) / double($dbu)}]
    }
    if {$distance > 500.0} continue
    set rate [expr {$distance > 120.0 ? $chain_rate : $wire_rate}]
    set cost [expr {abs($arrival + $rate * $distance + $pin_buffer_delay - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance $nearest]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 923 "No tree net within 500 um of [[$pin getInst] getName]/clk, left on the clock root"
    $pin connect $root
    continue
  }
  lassign $best net arrival distance nearest
  $pin connect $net
  lappend attached [list [[$pin getInst] getName] $pin_x $pin_y $distance $nearest]
  puts [format "%s on %s: net arrival %.1f ps, %.1f um away" [[$pin getInst] getName] [$net getName] $arrival $distance]
}

# REPEATERS AND BUFFERS AT THE TILE PINS
# Repeaters go along the way from the net's nearest pin across to the spine's middle, along it
# and across to the tile's pin, the farthest first, so that each later one sits between the last
# and the pin.
estimate_parasitics -placement
set pin_buffers 0
foreach entry $attached {
  lassign $entry tile pin_x pin_y distance nearest
  set tile_pin [sta::find_pin "$tile/clk"]
  set places {}
  if {$distance > 120.0} {
    lassign $nearest start_x start_y
    set corners [list [list $start_x $start_y] [list $spine_x $start_y] [list $spine_x $pin_y] [list $pin_x $pin_y]]
    set count [expr {int(ceil($distance / $chain_step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set left [expr {$index * $distance * $dbu / ($count + 1)}]
      foreach {from to} [list 0 1 1 2 2 3] {
        lassign [lindex $corners $from] from_x from_y
        lassign [lindex $corners $to] to_x to_y
        set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        if {$left <= $length || $to == 3} {
          set fraction [expr {$length > 0 ? min(1.0, $left / double($length)) : 0.0}]
          set x [expr {($from_x + $fraction * ($to_x - $from_x)) / double($dbu)}]
          set y [expr {($from_y + $fraction * ($to_y - $from_y)) / double($dbu)}]
          break
        }
        set left [expr {$left - $length}]
      }
      lappend places [list $x $y]
    }
  }
  lappend places [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  foreach place $places {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tile_pin -location $place \
      -buffer_name clkbuf_tile_$pin_buffers -net_name clknet_tile_$pin_buffers
    [sta::sta_to_db_net [get_nets -of_objects $tile_pin]] setSigType CLOCK
    incr pin_buffers
  }
}
puts "Tile clock buffers and repeaters: $pin_buffers"

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::ulsc_tile_clocks {
  set pin [lindex $entry 0]
  set name "[[$pin getInst] getName]/clk"
  puts [format "%s arrival %.1f ps, target %.1f ps" $name [ulsc_late_arrival [sta::find_pin $name]] $target]
}
