# REGISTER TREE
# The tree builder sets the buffers of the lower west part of the register tree off the macro
# columns, on their east side, up to 100 um from the leaf buffers that they drive, and those
# leaves come 50 to 70 ps late. Every buffer between the tree's root and its leaves is moved to
# the centre of its loads, from the last level up, so that the long wires run with a single load
# near the root instead of with fifteen at the leaves. The structure and depth stay as built.
# Buffers behind a clock gate are left alone.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc behind_gate {inst} {
  for {set depth 0} {$depth < 32 && $inst ne ""} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return 0
    }
    set inst [driver_of $input]
  }
  return 0
}

proc location {object} {
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc distance {first second} {
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / double($::dbu)}]
}

proc late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set leaves {}
set gated_leaves {}
foreach flop $flops {
  set leaf [driver_of [$flop findITerm CLK]]
  if {$leaf eq "" || [dict exists $leaves $leaf] || [dict exists $gated_leaves $leaf]} continue
  if {[behind_gate $leaf]} {
    dict set gated_leaves $leaf 1
  } else {
    dict set leaves $leaf [driver_of [clock_input $leaf]]
  }
}
set parents [lsort -unique [dict values $leaves]]

set levels [list $parents]
set seen {}
while {1} {
  set above {}
  foreach buffer [lindex $levels end] {
    set driver [driver_of [clock_input $buffer]]
    if {$driver eq "" || [clock_input $driver] eq ""} continue
    if {[[[clock_input $driver] getNet] getBTermCount] > 0 || [dict exists $seen $driver]} continue
    dict set seen $driver 1
    lappend above $driver
  }
  if {![llength $above]} break
  lappend levels $above
}
# MIDDLE MACRO COLUMN
# The macros block M1 to M4, so a clock wire that crosses the middle column runs east-west only
# on M6, where the straps and the top's reserved tracks leave few tracks free. The global router
# took some of these wires round by the tile's edge. On the lower three levels of run 57's tree,
# 7 of the 11 loads across the column arrived 18 to 35 ps later routed than estimated, and the
# port registers below them were up to 72 ps from the mean at sign-off; in run 58 one load
# arrived 53 ps late at global route. None of the crossings above them moved. On the lower
# three levels every load is therefore driven from its own side of the column, by the nearest
# driver of that level on that side.
set column_west Inf
set column_east -Inf
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} continue
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}
set ::column_west $column_west

proc column_side {x} {
  return [expr {$x <= $::column_west ? "west" : "east"}]
}

proc real_loads {buffer} {
  set loads {}
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend loads $iterm
  }
  return $loads
}

proc crossing_loads {level} {
  set count 0
  foreach buffer $level {
    lassign [location [$buffer getFirstOutput]] x
    foreach iterm [real_loads $buffer] {
      if {[column_side [lindex [location $iterm] 0]] ne [column_side $x]} {
        incr count
      }
    }
  }
  return $count
}

proc split_by_column {level} {
  # Each driver takes the side where most of its loads lie, and stands at their centre.
  set sides {}
  set centres {}
  foreach buffer $level {
    set count(west) 0
    set count(east) 0
    set sum(west) {0 0}
    set sum(east) {0 0}
    foreach iterm [real_loads $buffer] {
      lassign [location $iterm] x y
      set side [column_side $x]
      incr count($side)
      lassign $sum($side) sum_x sum_y
      set sum($side) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    if {$count(west) + $count(east) == 0} continue
    if {$count(west) == $count(east)} {
      set side [column_side [lindex [location [$buffer getFirstOutput]] 0]]
    } else {
      set side [expr {$count(west) > $count(east) ? "west" : "east"}]
    }
    if {$count($side) == 0} continue
    lassign $sum($side) sum_x sum_y
    dict set sides $buffer $side
    dict set centres $buffer [list [expr {$sum_x / $count($side)}] [expr {$sum_y / $count($side)}]]
  }
  set moved 0
  dict for {buffer side} $sides {
    foreach iterm [real_loads $buffer] {
      set here [location $iterm]
      set load_side [column_side [lindex $here 0]]
      if {$load_side eq $side} continue
      set best ""
      set best_distance Inf
      dict for {candidate candidate_side} $sides {
        if {$candidate_side ne $load_side} continue
        set there [distance $here [dict get $centres $candidate]]
        if {$there < $best_distance} {
          set best $candidate
          set best_distance $there
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [[$best getFirstOutput] getNet]
      incr moved
    }
  }
  return $moved
}

set crossing_levels 3
set relocated 0
set level_index 0
foreach level $levels {
  if {$level_index < $crossing_levels && $column_west < $column_east} {
    set before [crossing_loads $level]
    set moved [split_by_column $level]
    puts "Level $level_index above the leaves: $moved of $before loads across the middle column moved to a driver on their side"
  }
  incr level_index
  foreach buffer $level {
    set sum_x 0
    set sum_y 0
    set count 0
    set dummies {}
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set output [$load getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend dummies $load
        continue
      }
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $buffer setLocation $x $y
    # The builder's dummy loads, which even out the loads of one level, go along.
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
    incr relocated
  }
}
puts "Moved $relocated register tree buffers to the centre of their loads ([llength $levels] levels)"
set level_index 0
foreach level $levels {
  puts "Level $level_index above the leaves: [crossing_loads $level] loads across the middle column"
  incr level_index
}
dict for {leaf parent} $leaves {
  dict set leaves $leaf [driver_of [clock_input $leaf]]
}

# SRAM CLOCK PINS
# An SRAM's clock pin is 25 fF, about three times the flops of a leaf, and hung on a leaf it made
# that leaf and the SRAM up to 80 ps late. Each SRAM gets a leaf buffer of its own instead, twice
# the leaves' size, on the last-level net nearest to its pin.
set sram_leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set index 0
foreach entry $::ulsc_sram_clocks {
  lassign $entry pin root
  set here [location $pin]
  set best ""
  set best_distance Inf
  foreach candidate $parents {
    if {$column_west < $column_east &&
        [column_side [lindex [location [$candidate getFirstOutput]] 0]] ne [column_side [lindex $here 0]]} continue
    set there [distance $here [location [$candidate getFirstOutput]]]
    if {$there < $best_distance} {
      set best $candidate
      set best_distance $there
    }
  }
  set buffer [odb::dbInst_create $block $sram_leaf_master clkbuf_sram_$index]
  $buffer setLocation {*}$here
  $buffer setPlacementStatus PLACED
  set net [new_clock_net clknet_sram_$index]
  [buffer_input $buffer] connect [[$best getFirstOutput] getNet]
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  dict set leaves $buffer $best
  incr index
}
puts "Gave [llength $::ulsc_sram_clocks] SRAM clock pins a leaf buffer of their own"
estimate_parasitics -placement

# DELAYS
# The relocated buffers are legalized first, since their wires set the arrivals. Every branch
# whose registers come early is then delayed by buffers ahead of its input, one at a time, until
# the mean late arrival of its registers is within half a step of the target: the last-level
# buffers first, then the leaves and SRAM buffers, then the clock gates. The target is the
# latest last-level branch, so that no branch needs to be made faster.
detailed_placement
estimate_parasitics -placement

proc gate_registers {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$inst getFirstOutput] ne "NULL"} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

proc sink_pins {leaf} {
  set pins {}
  foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock]} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Buffers ahead of the clock input of inst; returns the count and the registers' offset.
proc delay_branch {inst pins target} {
  set input_name [[[clock_input $inst] getMTerm] getName]
  set early [expr {$target - [late_arrival $pins]}]
  set step 20.0
  set count 0
  while {$early > $step / 2 && $count < 8} {
    set input [$inst findITerm $input_name]
    lassign [$input getAvgXY] found x y
    set index $::delay_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
      -load_pins [sta::find_pin "[$inst getName]/$input_name"] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clkdelay_$index -net_name clknet_delay_$index
    incr ::delay_buffers
    incr count
    set now [expr {$target - [late_arrival $pins]}]
    set step [expr {$early - $now}]
    set early $now
    if {$step < 1.0} {
      break
    }
  }
  return [list $count [expr {-$early}]]
}

set branch_pins {}
set leaf_pins {}
dict for {leaf parent} $leaves {
  set pins [sink_pins $leaf]
  dict set leaf_pins $leaf $pins
  dict lappend branch_pins $parent {*}$pins
}
set target 0.0
dict for {parent pins} $branch_pins {
  set target [expr {max($target, [late_arrival $pins])}]
}
puts [format "Target late arrival at the registers %.1f ps" $target]

set ::delay_buffers 0
dict for {parent pins} $branch_pins {
  delay_branch $parent $pins $target
}
set after_branches $::delay_buffers
dict for {leaf pins} $leaf_pins {
  if {[llength $pins]} {
    delay_branch $leaf $pins $target
  }
}
set after_leaves $::delay_buffers
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [gate_registers $gate]
  if {![llength $pins]} continue
  lassign [delay_branch $gate $pins $target] count offset
  puts [format "Clock gate %s: %d buffers, registers %.1f ps from the target" [$gate getName] $count $offset]
}
puts "Delay buffers: $after_branches on last-level branches, [expr {$after_leaves - $after_branches}] on leaves,\
  [expr {$::delay_buffers - $after_leaves}] on clock gates"
detailed_placement
estimate_parasitics -placement
