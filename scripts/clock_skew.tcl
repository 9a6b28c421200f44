# Clock insertion delay and skew of one level's database at the slow corner.
#
#   openroad -exit -no_init scripts/clock_skew.tcl
#   env: CLOCK_SKEW_LEVEL (ulsc_tile, ulsc_top), CLOCK_SKEW_ODB, FLOW_HOME, and optionally
#   CLOCK_SKEW_SPEF (slow-corner parasitics; else estimated from placement or, with
#   CLOCK_SKEW_ESTIMATE=global_routing, from the global route), CLOCK_SKEW_SDC (else the level's
#   flow SDC), CLOCK_SKEW_CLOCK (clk), CLOCK_SKEW_TILE_LIB (the tile's slow view, for the top)
#
# Every line reads "clock_skew <section> <key> <value> ...", times in ps. The last line is
# "clock_skew result measured", or "clock_skew result FAIL <reason>" with a non-zero exit.
set level $::env(CLOCK_SKEW_LEVEL)
set database $::env(CLOCK_SKEW_ODB)
set clock_name [expr {[info exists ::env(CLOCK_SKEW_CLOCK)] ? $::env(CLOCK_SKEW_CLOCK) : "clk"}]

proc fail {reason} {
  puts "clock_skew result FAIL $reason"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

if {$level ni {ulsc_tile ulsc_top}} {
  fail "unknown level $level"
}

# LIBRARIES
# Standard cells at the slow corner and the typical-only SRAM views. One corner a session, since
# several loaded together mix their clock latencies.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty [need_file $library_dir/$macro.lib]
}
if {$level eq "ulsc_top"} {
  if {[info exists ::env(CLOCK_SKEW_TILE_LIB)]} {
    set tile_lib $::env(CLOCK_SKEW_TILE_LIB)
  } else {
    set tile_lib build/flow/ulsc_tile/abstract/ulsc_tile_slow.lib
  }
  read_liberty [need_file $tile_lib]
}

# DATABASE AND CONSTRAINTS
read_db [need_file $database]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "database holds [$block getName], not $level"
}
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SKEW_SDC)]} {
  set sdc $::env(CLOCK_SKEW_SDC)
} else {
  set sdc constraints/$level.sdc
}
read_sdc [need_file $sdc]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name in $sdc"
}

# PARASITICS
# Placement estimates take the tree's wires as M5, as the tree step does.
source [need_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  read_spef [need_file $::env(CLOCK_SKEW_SPEF)]
  set parasitics "spef $::env(CLOCK_SKEW_SPEF)"
} else {
  set estimate [expr {[info exists ::env(CLOCK_SKEW_ESTIMATE)] ? $::env(CLOCK_SKEW_ESTIMATE) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    fail "unknown estimate $estimate"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1
puts "clock_skew design $level"
puts "clock_skew database $database"
puts "clock_skew parasitics $parasitics"
puts "clock_skew corner slow"
puts "clock_skew clock $clock_name"

# SINKS
# Registers, SRAMs and tile instances are told apart by master. A register is gated when a clock
# gate stands between it and the clock port, through tree buffers only.
proc clock_source {iterm} {
  set depth 0
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL" && $depth < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    incr depth
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        if {[[$input getMTerm] getName] in {A CLK}} {
          break
        }
      }
    }
    set net $next
  }
  return [list $gate $depth]
}

# Late arrival of the rising edge of the clock at a pin, with the SDC's derates, and whether any
# clock reaches the pin at all.
proc arrival {pin clock} {
  set found ""
  set clocked 0
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ unclocked } [$path tag]]} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name edge kind]} {
        fail "path tag unparsed at [sta::get_full_name $pin]: [$path tag]"
      }
      set clocked 1
      if {$name ne $clock || $edge ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  return [list $found $clocked]
}

# The tile has clock gates and SRAMs, the top neither: it has the tiles' clock pins.
set sections {registers registers_free registers_gated clock_gates sram tiles}
if {$level eq "ulsc_tile"} {
  set required {registers registers_free registers_gated clock_gates sram}
} else {
  set required {registers registers_free tiles}
}
foreach section $sections {
  set times($section) {}
  set depths($section) {}
}
set unclocked {}
set other_clocks 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pins {}
  if {[string match fakeram* $master]} {
    set section sram
    set pins [$inst findITerm clk]
  } elseif {$master eq "ulsc_tile"} {
    set section tiles
    set pins [$inst findITerm clk]
  } elseif {[string match ICG* $master]} {
    set section clock_gates
    set pins [$inst findITerm CLK]
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    set section registers
    set pins [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pins eq "NULL" || $pins eq ""} {
    fail "[$inst getName] ($master) has no clock pin"
  }
  set pin [sta::find_pin [$inst getName]/[[$pins getMTerm] getName]]
  lassign [arrival $pin $clock_name] time clocked
  if {!$clocked} {
    lappend unclocked [$inst getName]
    continue
  }
  if {$time eq ""} {
    incr other_clocks
    continue
  }
  lassign [clock_source $pins] gate depth
  lappend times($section) $time
  lappend depths($section) $depth
  if {$section eq "registers"} {
    set kind [expr {$gate eq "" ? "registers_free" : "registers_gated"}]
    lappend times($kind) $time
    lappend depths($kind) $depth
    if {$gate ne ""} {
      dict lappend gates $gate $time
    }
  }
}

# LATENCY
# An empty section that the level must have fails; others are left out.
proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

puts "clock_skew sinks other_clocks $other_clocks unclocked [llength $unclocked]"
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins not reached by any clock, first [lindex $unclocked 0]"
}
foreach section $sections {
  if {![llength $times($section)]} {
    if {$section in $required} {
      fail "no $section reached by $clock_name"
    }
    continue
  }
  lassign [statistics $times($section)] low high mean
  lassign [statistics $depths($section)] depth_low depth_high
  puts [format "clock_skew latency %s count %d min %.1f max %.1f mean %.1f depth %d %d" \
    $section [llength $times($section)] $low $high $mean $depth_low $depth_high]
}

# SKEW
# Spread of the late arrivals over the flops, and the timer's worst skew between the launching
# and capturing clock pins of one path, clock gates included.
lassign [statistics $times(registers)] low high
puts [format "clock_skew skew registers spread %.1f" [expr {$high - $low}]]
lassign [statistics $times(registers_free)] free_low free_high free_mean
if {[llength $times(registers_gated)]} {
  lassign [statistics $times(registers_gated)] gated_low gated_high gated_mean
  puts [format "clock_skew skew gated_minus_free mean %.1f" [expr {$gated_mean - $free_mean}]]
  set worst_gate ""
  dict for {gate values} $gates {
    set offset [expr {[lindex [statistics $values] 2] - $free_mean}]
    if {$worst_gate eq "" || abs($offset) > abs([lindex $worst_gate 1])} {
      set worst_gate [list $gate $offset]
    }
  }
  puts [format "clock_skew skew worst_gate %s mean_offset %.1f" {*}$worst_gate]
}
foreach side {setup hold} {
  set skew [sta::worst_clock_skew -$side]
  if {![string is double -strict $skew]} {
    fail "worst $side skew unparsed: $skew"
  }
  puts [format "clock_skew skew paths %s %.1f" $side $skew]
}

puts "clock_skew result measured"
