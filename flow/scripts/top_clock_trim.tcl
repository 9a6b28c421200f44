# MATCHED TAPS AND TILE PINS
# The trunk's branches are equal, but the tree builder's trees below the taps are two or three
# buffers deep by their sinks. Each tap is therefore delayed to the latest mean arrival among the
# taps of its kind: the sixteenths' taps together, and each pair station's own. The tiles'
# registers are clocked, on average, the tile's mean register latency after the tile's pin, so
# each branch below a quarter's node, the registers' and each station's, is then delayed until
# its registers' mean arrival less that latency is no earlier than the latest tile pin, nor
# than the latest branch. Each tile pin is delayed to that target. Delay is added by buffers in
# front of the tap, branch or pin buffer, chosen by their measured effect. Arrivals are late ones
# at the slow corner with placement parasitics.
set block [ord::get_db_block]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# The tile's registers' mean clock latency at the slow corner, written beside its view. The
# tile's port budgets count from that mean, so the spine's mean is set that far after the tile
# pins, not the view's latest register (design review R20: 98 ps apart on run 57's routed tile).
set latency_file $::env(ULSC_TILE_ABSTRACT)/ulsc_tile_slow.clock
if {![file exists $latency_file]} {
  utl::error FLW 951 "No mean register latency beside the tile's slow view ($latency_file)"
}
set stream [open $latency_file]
set text [read $stream]
close $stream
if {![regexp {mean_register_latency_ps\s+([0-9.]+)} $text -> insertion] || $insertion <= 0} {
  utl::error FLW 951 "The tile's slow view is from before its clock tree or unreadable ($latency_file)"
}

# Arrivals by pin property are updated incrementally after each buffer, where a new estimate of
# all parasitics would take seconds. The insertion estimates the new wires itself.
proc ulsc_late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 952 "No clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc ulsc_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [ulsc_late_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay in front of an input pin until the mean arrival at the given sinks has risen by the
# amount. Buffers go in while the shortfall is more than a buffer's least delay (about 15 ps);
# the last one, or else the pin's own cell, then takes the size that comes nearest.
set ::ulsc_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::ulsc_trim_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set ::ulsc_delay_count 0

proc ulsc_best_size {inst cells sinks goal} {
  set best ""
  foreach cell $cells {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    set error [expr {abs([ulsc_mean $sinks] - $goal)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $cell]
    }
  }
  replace_cell $inst [lindex [get_lib_cells */[lindex $best 1]] 0]
  # A resize leaves the estimator with nets to update, and the next buffer insertion then stops
  # with EST-0104 (run 33, whose first two taps needed less than a buffer and were only resized).
  # The estimate is therefore made again after each resize.
  estimate_parasitics -placement
}

proc ulsc_delay {input sinks amount} {
  set start [ulsc_mean $sinks]
  set goal [expr {$start + $amount}]
  set iterm [sta::sta_to_db_pin $input]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  while {$goal - [ulsc_mean $sinks] > 15.0} {
    set name clktrunk_delay_$::ulsc_delay_count
    incr ::ulsc_delay_count
    insert_buffer -buffer_cell [lindex $::ulsc_delay_cells 0] -load_pins $input -location $location \
      -buffer_name $name -net_name ${name}_out
    # The tool may append a number to the names, so the buffer is found as the pin's driver.
    set net [$iterm getNet]
    $net setSigType CLOCK
    set buffer [sta::find_instance [[[$net getFirstOutput] getInst] getName]]
    if {[ulsc_mean $sinks] > $goal} {
      ulsc_best_size $buffer $::ulsc_delay_cells $sinks $goal
      break
    }
  }
  set own [sta::find_instance [[$iterm getInst] getName]]
  if {$goal - [ulsc_mean $sinks] > 2.0} {
    ulsc_best_size $own $::ulsc_trim_cells $sinks $goal
  }
  puts [format "Delay at %s: %.1f ps asked, %.1f ps added, %s" [get_full_name $input] $amount \
    [expr {[ulsc_mean $sinks] - $start}] [get_property [get_cells [get_full_name $own]] ref_name]]
}

# The register clock pins below a trunk buffer, through the tree builder's buffers. Its dummy
# loads (CKINV cells) are no sinks.
proc ulsc_sinks_below {inst} {
  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match CKINV* [$master getName]]} {
        lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# TAPS
# A station's taps are named after it (clktrunk_tap_ingress_2_0), the sixteenths' after their bin.
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^clktrunk_tap_((?:ingress|egress)_\d)?} [$inst getName] -> station]} continue
  set sinks [ulsc_sinks_below $inst]
  dict lappend groups [expr {$station eq "" ? "registers" : $station}] \
    [list [sta::find_pin [$inst getName]/A] $sinks [ulsc_mean $sinks]]
  lappend registers {*}$sinks
}
dict for {group taps} $groups {
  set latest [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 2}]]
  foreach tap $taps {
    lassign $tap input sinks mean
    if {$latest - $mean > 2.0} {
      ulsc_delay $input $sinks [expr {$latest - $mean}]
    }
  }
  puts [format "Taps of %s: %d, latest %.1f ps" $group [llength $taps] $latest]
}
puts [format "Register taps: %d groups, mean of the registers now %.1f ps" [dict size $groups] \
  [ulsc_mean $registers]]

# BRANCHES AND TILE PINS
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulsc_tile"} {
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend tiles [list [sta::find_pin [$buffer getName]/A] [sta::find_pin [$inst getName]/clk]]
  }
}
set latest_pin [tcl::mathfunc::max {*}[lmap tile $tiles {ulsc_late_arrival [lindex $tile 1]}]]
set branches {}
set goal [expr {$latest_pin + $insertion}]
set limit "the latest tile pin"
foreach inst [$block getInsts] {
  if {![regexp {^clktrunk_(registers_\d|station_(ingress|egress)_\d)$} [$inst getName]]} continue
  set sinks [ulsc_sinks_below $inst]
  set mean [ulsc_mean $sinks]
  lappend branches [list [sta::find_pin [$inst getName]/A] $sinks $mean]
  if {$mean > $goal} {
    set goal $mean
    set limit [$inst getName]
  }
}
puts [format "Branches: %d, registers' mean to be %.1f ps, set by %s" [llength $branches] $goal $limit]
foreach branch $branches {
  lassign $branch input sinks mean
  if {$goal - $mean > 2.0} {
    ulsc_delay $input $sinks [expr {$goal - $mean}]
  }
}
set mean [ulsc_mean $registers]
set target [expr {$mean - $insertion}]
puts [format "Spine registers: %d, mean arrival %.1f ps, tile pin target %.1f ps" [llength $registers] $mean $target]
# The two pins of a pair share a node, so a change at one moves the other: two rounds.
foreach round {1 2} {
  foreach tile $tiles {
    lassign $tile input pin
    set arrival [ulsc_late_arrival $pin]
    if {$target - $arrival > 2.0} {
      ulsc_delay $input [list $pin] [expr {$target - $arrival}]
    }
  }
}
estimate_parasitics -placement
foreach tile $tiles {
  set pin [lindex $tile 1]
  puts [format "%s arrival %.1f ps, target %.1f ps" [get_full_name $pin] [ulsc_late_arrival $pin] $target]
}
puts "Clock delay buffers: $::ulsc_delay_count"
