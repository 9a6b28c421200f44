# USEFUL SKEW
# Sizing stops about 40 ps short in the multiplier lanes and the butterfly (run 50), where the
# capture registers have hundreds of picoseconds to spare on the paths they launch. Each
# register that misses setup by the estimate is therefore clocked later by BUFx2 steps behind
# its leaf, at most four, as far as the paths that it launches and the hold checks at its data
# input allow. The target leaves room for the loss from placement estimates to routed
# parasitics. Hold at the scan inputs is repaired afterwards with the rest.
set ::skew_target 30.0
set ::skew_guard 30.0
set ::skew_hold_guard 25.0
set ::skew_step 20.0
set ::skew_max_steps 3
set skew_total_steps 4
set skew_rounds 3

# PORT REGISTERS
# Sign-off holds every register that a port reaches through logic, an input to its D pin or its
# output to an output port, within 5% of the period of the registers' mean clock arrival, and
# routing adds to whatever offset the tree leaves. In run 58's tree 83 of the 2,170 port registers
# had been clocked later here, rst_n loads among them, and they were all 28 that lay more than
# 25 ps from the mean (midway between early and late arrival, at SS). Port registers therefore
# keep their leaf's arrival. The search is the one that scripts/clock_skew.tcl makes, and it
# stops at a pin held constant.
proc skew_constant {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc skew_sequential {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] ||
    [string match fakeram* $master]}]
}

set ::skew_port_registers [dict create]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getNet] eq "NULL"} continue
  set port_pin [sta::find_pin [$term getName]]
  if {$port_pin eq "NULL" || [sta::is_clock_src $port_pin]} continue
  if {[sta::pin_sim_logic_value $port_pin] in {0 1}} continue
  set input [expr {[$term getIoType] eq "INPUT"}]
  set queue [list [$term getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {$input} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [skew_constant $iterm]} continue
        set inst [$iterm getInst]
        if {[skew_sequential [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set ::skew_port_registers [$inst getName] 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [skew_constant $driver]} continue
      set inst [$driver getInst]
      if {[skew_sequential [[$inst getMaster] getName]]} {
        dict set ::skew_port_registers [$inst getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![skew_constant $iterm]} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
}
puts "Useful skew: [dict size $::skew_port_registers] port registers keep their leaf's arrival"

proc skew_register_pins {} {
  set found {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    if {[dict exists $::skew_port_registers [[sta::sta_to_db_inst $cell] getName]]} continue
    lappend found $pin
  }
  return $found
}

proc skew_steps {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= $::skew_target} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set launch 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $output slack_max]
    if {$value ne "" && $value < $launch} {
      set launch $value
    }
  }
  set hold [get_property $pin slack_min]
  if {$hold eq ""} {
    set hold 1e9
  }
  set allowed [expr {min($::skew_target - $slack, $launch - $::skew_guard, $hold - $::skew_hold_guard)}]
  return [expr {min($::skew_max_steps, int(floor($allowed / $::skew_step)))}]
}

set skew_before [sta::format_time [sta::worst_slack_cmd max] 1]
set skew_tns_before [sta::format_time [sta::total_negative_slack_cmd max] 1]
set skew_buffers 0
set skew_delayed {}

# Each round takes the slacks that the last one left, so a register whose launched paths have
# gained from a later capture register can follow it in the next round.
for {set round 0} {$round < $skew_rounds} {incr round} {
  set skew_leaves {}
  foreach pin [skew_register_pins] {
    set steps [skew_steps $pin]
    set name [get_full_name $pin]
    set done [expr {[dict exists $skew_delayed $name] ? [dict get $skew_delayed $name] : 0}]
    set steps [expr {min($steps, $skew_total_steps - $done)}]
    if {$steps < 1} continue
    dict set skew_delayed $name [expr {$done + $steps}]
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_leaves $leaf [list $clock_pin $steps]
  }
  if {![dict size $skew_leaves]} break

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {leaf entries} $skew_leaves {
    for {set step 1} {$step <= $::skew_max_steps} {incr step} {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $entries {
        lassign $entry clock_pin steps
        if {$steps < $step} continue
        lappend pins $clock_pin
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {![llength $pins]} break
      set x [expr {$sum_x / [llength $pins] / $dbu}]
      set y [expr {$sum_y / [llength $pins] / $dbu}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name clkskew_$skew_buffers -net_name clknet_skew_$skew_buffers
      [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
      incr skew_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Useful skew round $round: [dict size $skew_leaves] leaves,\
    worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
}

puts "Useful skew: [dict size $skew_delayed] registers later by $skew_buffers buffers,\
  worst setup $skew_before -> [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total $skew_tns_before -> [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
