source $::env(SCRIPTS_DIR)/util.tcl

# SETTINGS
# Margins are in the SDC's time unit (ps on ASAP7). The stage always writes into the results
# folder of its own flow variant, never over the database that it reads.
set eco_db $::env(ULSC_ECO_DB)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set setup_margin [expr { [env_var_exists_and_non_empty ULSC_ECO_SETUP_MARGIN] ? $::env(ULSC_ECO_SETUP_MARGIN) : 0 }]
# With sign-off's parasitics the hold margin is only what flat timing takes off a block.
set hold_margin [expr { [env_var_exists_and_non_empty ULSC_ECO_HOLD_MARGIN] ? $::env(ULSC_ECO_HOLD_MARGIN) : 5 }]
# Slew and capacitance are repaired with a margin, in percent, since sign-off reads the limits on
# its own extraction: run 57 had pins 1 to 2.5% over the 320 ps limit after the flow's repair.
set slew_margin [expr { [env_var_exists_and_non_empty ULSC_ECO_SLEW_MARGIN] ? $::env(ULSC_ECO_SLEW_MARGIN) : 5 }]
set repair_passes [expr { [env_var_exists_and_non_empty ULSC_ECO_PASSES] ? $::env(ULSC_ECO_PASSES) : 100 }]
set antenna_rounds [expr { [env_var_exists_and_non_empty ULSC_ECO_ANTENNA_ROUNDS] ? $::env(ULSC_ECO_ANTENNA_ROUNDS) : 3 }]
set threads [expr { [env_var_exists_and_non_empty ULSC_ECO_THREADS] ? $::env(ULSC_ECO_THREADS) : $::env(NUM_CORES) }]
# ULSC_ECO_TIMING = 0 leaves timing, placement and routing alone, for a stage that only mends
# the supply grid (ULSC_ECO_POWER = 1, power_repair.tcl).
set timing_eco [expr { [env_var_exists_and_non_empty ULSC_ECO_TIMING] ? $::env(ULSC_ECO_TIMING) : 1 }]
set power_eco [expr { [env_var_exists_and_non_empty ULSC_ECO_POWER] ? $::env(ULSC_ECO_POWER) : 0 }]
# ULSC_ECO_RESUME = 1 starts from the database that the stage wrote before its route, after a
# route that stopped with DRT-1231 (route_eco below).
set resume [expr { [env_var_exists_and_non_empty ULSC_ECO_RESUME] && $::env(ULSC_ECO_RESUME) }]
set eco_checkpoint $results_dir/6_eco_groute.odb
set eco_counts $results_dir/6_eco_counts.tcl
set eco_reroute_nets $results_dir/6_eco_reroute_nets.txt
set eco_resume_marker $results_dir/6_eco_resume

if { ![file isfile $eco_db] } {
  error "ECO database $eco_db does not exist"
}
if { [file normalize [file dirname $eco_db]] == [file normalize $results_dir] } {
  error "ECO reads and writes $results_dir: give it a FLOW_VARIANT of its own"
}
file mkdir $results_dir $reports_dir
set_thread_count $threads

# REPORTING
proc report_eco_slack { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set wns [expr { min(0.0, [sta::worst_slack_scene $scene max]) }]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "ECO %-12s %-5s WNS %9s  TNS %10s  worst hold %9s  hold TNS %10s" $label $corner \
      [sta::format_time $wns 2] [sta::format_time $tns 2] \
      [sta::format_time $hold 2] [sta::format_time $hold_tns 2]]
  }
}

proc instance_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Threshold-voltage flavours of a cell share its outline, pins and routing obstructions, and differ
# only in their implant obstructions, so a swap between them leaves the cell's wires valid.
proc master_footprint { name } {
  if { [info exists ::footprints($name)] } {
    return $::footprints($name)
  }
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] in {ROUTING CUT} } {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set ::footprints($name) $shapes
  return $shapes
}

proc same_footprint { state_before state_after } {
  return [expr { [lrange $state_before 1 end] == [lrange $state_after 1 end] &&
    [master_footprint [lindex $state_before 0]] == [master_footprint [lindex $state_after 0]] }]
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# After an ECO the router can stop on pins without an access point (DRT-1231), also on nets that
# the ECO never touched. A second route in the same session starts from the stopped route's state:
# on tile run 62 it began at the 3,888 violations that the stopped route had reached and ended at
# exactly that count after 64 iterations. The named pins' nets are therefore written to a list,
# and the route runs again in a new session from the database written before it
# (ULSC_ECO_RESUME = 1), with those nets' wires destroyed.
proc route_eco { args } {
  set log_file $::env(REPORTS_DIR)/6_eco_route.log
  utl::teeFileBegin $log_file
  set failed [catch { detailed_route {*}$args } message]
  utl::teeFileEnd
  if { !$failed } {
    return
  }
  if { ![string match "*DRT-1231*" $message] } {
    error $message
  }

  set block [ord::get_db_block]
  set stream [open $log_file]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if { [string match "PIN/*" $pin] } {
      set term [$block findBTerm [string range $pin 4 end]]
    } else {
      set term [$block findITerm $pin]
    }
    if { $term != "NULL" && [$term getNet] != "NULL" } {
      dict set nets [[$term getNet] getName] 1
    }
  }
  if { [dict size $nets] == 0 } {
    error "DRT-1231 named no pin that the ECO could find in $log_file"
  }
  set stream [open $::eco_reroute_nets a]
  foreach name [dict keys $nets] {
    puts "ECO DRT-1231 on $name, to be rerouted in a new session"
    puts $stream $name
  }
  close $stream
  close [open $::eco_resume_marker w]
  error "ECO route stopped with DRT-1231 on [dict size $nets] nets, listed in $::eco_reroute_nets:\
    run the stage again with ULSC_ECO_RESUME = 1"
}

# Worst hold slack at the fast corner into a pin, and worst setup slack at the slow corner of
# every path through an instance's pins (its outputs and, through its input pins, the nets that
# drive it, whose loads a swap changes).
proc ulsc_hold_slack { pin_name } {
  set slack Inf
  foreach path [find_timing_paths -to [get_pins $pin_name] -path_delay min -corner fast] {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

proc ulsc_setup_through { inst_name } {
  set slack Inf
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set direction [get_property $pin direction]
    if { $direction == "output" } {
      set through [list $pin]
    } elseif { $direction == "input" } {
      set through [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $through] == 0 } {
        set through [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      }
    } else {
      continue
    }
    foreach point $through {
      foreach path [find_timing_paths -through $point -path_delay max -corner slow] {
        set slack [expr { min($slack, [get_property $path slack]) }]
      }
    }
  }
  return $slack
}

# The combinational cells of the worst fast-corner path into a pin, from the endpoint back. Only
# the points after the startpoint are taken, so that no buffer of a launching clock's path, which
# feeds other registers as well, can be swapped. On tile run 66's global route the points already
# began at the startpoint, and the guard changed no swap.
proc ulsc_hold_path_cells { pin_name } {
  set cells {}
  foreach path [find_timing_paths -to [get_pins $pin_name] -path_delay min -corner fast] {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { !$data } {
        set data [expr { [get_full_name $pin] == $start }]
        continue
      }
      if { [string first "/" [get_full_name $pin]] < 0 || [get_property $pin direction] != "output" } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $inst ref_name]] || $inst_name in $cells } {
        continue
      }
      lappend cells $inst_name
    }
  }
  return [lreverse $cells]
}

# The next slower threshold flavour of an ASAP7 cell of the same footprint, if it is loaded.
proc ulsc_slower_flavour { name } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour] } {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if { $next == "" || [llength [get_lib_cells -quiet */$stem$next]] == 0 } {
    return ""
  }
  return $stem$next
}

proc route_violations { report } {
  if { ![file isfile $report] } {
    error "router wrote no violation report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A database keeps the LEF of each hardened block with which its floorplan was made. With
# ULSC_ECO_RELINK = 1 the stage reads the database's DEF (the flow's 6_final.def beside it) with
# today's LEFs instead, so that the top takes the tile view's current LEF, as sign-off's macros
# check compares them (top run 35 kept the tree view's).
if { $resume } {
  if { ![file isfile $eco_checkpoint] || ![file isfile $eco_counts] } {
    error "ECO resume: $eco_checkpoint or $eco_counts is missing"
  }
  log_cmd read_db $eco_checkpoint
} elseif { [env_var_exists_and_non_empty ULSC_ECO_RELINK] && $::env(ULSC_ECO_RELINK) } {
  set eco_def [file rootname $eco_db].def
  if { ![file isfile $eco_def] || [file mtime $eco_def] < [file mtime $eco_db] } {
    error "ECO relink: $eco_def is missing or older than $eco_db"
  }
  log_cmd read_lef $::env(TECH_LEF)
  log_cmd read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    log_cmd read_lef $lef
  }
  log_cmd read_def $eco_def
  set relinked [ord::get_db_block]
  # The DEF must hold what the database holds.
  set db_check [odb::dbDatabase_create]
  odb::read_db $db_check $eco_db
  set original [[$db_check getChip] getBlock]
  foreach {what getter} {instances getInsts nets getNets ports getBTerms} {
    set count_db [llength [$original $getter]]
    set count_def [llength [$relinked $getter]]
    if { $count_db != $count_def } {
      error "ECO relink: the DEF has $count_def $what, the database $count_db"
    }
  }
  odb::dbDatabase_destroy $db_check
  puts "ECO relinked from $eco_def with [llength [env_var_or_empty ADDITIONAL_LEFS]] block LEFs"
} else {
  log_cmd read_db $eco_db
}
set block [ord::get_db_block]

set ::clock_tree_built 1
log_cmd read_sdc $::env(ULSC_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Sign-off's parasitics where a corner has them, else the flow's own extraction for every corner.
# A resumed stage reads none before its route.
set flow_spef [file join [file dirname $eco_db] 6_final.spef]
foreach corner [expr { $resume ? {} : $::env(CORNERS) }] {
  set variable ULSC_ECO_SPEF_[string toupper $corner]
  set spef [expr { [env_var_exists_and_non_empty $variable] ? $::env($variable) : $flow_spef }]
  if { ![file isfile $spef] } {
    error "no parasitics for corner $corner: $spef does not exist"
  }
  log_cmd read_spef -corner $corner $spef
}
if { !$resume } {
  report_eco_slack before
}

# NAMES
# Verilog keeps nets and instances in one name space, so a net named like an instance makes the
# written netlist unreadable. Older top floorplans named the west repeaters' output nets so.
# A net that keeps a port's name after the port was moved to another net reads as the port
# itself in Verilog, which older top floorplans did at the west openings' outputs.
set renamed 0
foreach net [expr { $resume ? {} : [$block getNets] }] {
  set name [$net getName]
  set term [$block findBTerm $name]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_out"
    incr renamed
  } elseif { $term != "NULL" && [$term getNet] != $net } {
    $net rename "core_[string map {[ _ ] {}} $name]"
    incr renamed
  }
}
puts "ECO nets renamed: $renamed"

# SUPPLY GRID
if { $power_eco && !$resume } {
  source $::env(ULSC_SCRIPTS)/power_repair.tcl
  ulsc_power_repair $block
}
set inserted 0
set resized 0
set removed 0
if { $resume } {
  source $eco_counts
}
set violations 0
set antenna_nets [check_antennas]
set route_note ""
if { !$timing_eco } {
  set route_note " (no route in this stage: the wires are the input database's)"
}

if { $timing_eco && [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
if { $timing_eco && !$resume } {
  # REPAIR
  log_cmd remove_fillers
  set before [instance_state $block]
  set pins_before [net_pins $block]

  # On a routed database the resizer rebuffers a net along its global route, and the global
  # router keeps none for nets that already have wires, so rebuffering stops with RSZ-0074.
  # Setup repair is therefore held to sizing, pin swaps, Vt swaps and cloning.
  source_step_tcl PRE GLOBAL_ROUTE
  log_cmd global_route -start_incremental

  # PORT BUFFERS
  # Every output that a register or a gate drives straight gets the flow's port buffer, at the
  # port. Older floorplans stitched scan chains onto tied outputs that the flow had left
  # unbuffered.
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
    if { [llength $drivers] != 1 || [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set units [$block getDbUnitsPerMicron]
    log_cmd insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -location [list [expr { [$box xMin] / double($units) }] [expr { [$box yMin] / double($units) }]] \
      -buffer_name eco_port_buffer_$port_buffers
    incr port_buffers
  }
  puts "ECO port buffers: $port_buffers"


  # EDITS
  # Scripts that ULSC_ECO_EDITS names (spaces between them) change the netlist before the repairs,
  # each with its reason in its own header. ULSC_ECO_STOP = edits ends the stage after them and
  # writes nothing, to read what they did; ULSC_ECO_STOP = repairs ends it after the repairs, before
  # placement and routing.
  foreach edit [env_var_or_empty ULSC_ECO_EDITS] {
    log_cmd source $edit
  }
  if { [env_var_exists_and_non_empty ULSC_ECO_EDITS] } {
    report_eco_slack edited
  }
  if { [env_var_or_empty ULSC_ECO_STOP] == "edits" } {
    puts "ECO stopped after its edits (ULSC_ECO_STOP), nothing written"
    exit 0
  }

  # SLEW AND CAPACITANCE
  log_cmd repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  report_eco_slack designed

  # Buffer removal is left out as well: on run 60e1's database it crashed the resizer (signal 11
  # in UnbufferMove, estimating slews after a removal) at a 20 ps margin.
  # ULSC_ECO_BUFFERING = 1 lets the setup repair buffer as well.
  set buffering [expr { [env_var_exists_and_non_empty ULSC_ECO_BUFFERING] && $::env(ULSC_ECO_BUFFERING) ?
    {} : {-skip_buffering} }]
  log_cmd repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes {*}$buffering \
    -skip_buffer_removal -verbose
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_passes $repair_passes -verbose

  # HOLD BY THRESHOLD SWAPS
  # An endpoint that the hold repair leaves short at the fast corner can have a window narrower
  # than any pad: the ingress data inputs of tile run 65 kept 20.5 to 29.0 ps of setup at SS with
  # up to 3.7 ps of hold short at FF, and a BUFx2 pad costs about 20 ps at SS for 10 to 12 ps at
  # FF. A threshold swap to a slower flavour of the same cell costs a few picoseconds and keeps the
  # cell's outline, pins and wires. The cells of each short endpoint's worst fast-corner path,
  # registers and latches left out, are therefore swapped one flavour slower at a time (SLVT to LVT
  # to RVT), from the endpoint back, and a swap is taken back where a path through the cell or
  # through a driver of its inputs keeps less than the pad setup margin at the slow corner.
  # ULSC_ECO_HOLD_SWAPS = 0 leaves this out.
  set pad_setup_margin [expr { [env_var_exists_and_non_empty ULSC_ECO_PAD_SETUP_MARGIN] ?
    $::env(ULSC_ECO_PAD_SETUP_MARGIN) : $setup_margin }]
  set hold_swaps_on [expr { [env_var_exists_and_non_empty ULSC_ECO_HOLD_SWAPS] ? $::env(ULSC_ECO_HOLD_SWAPS) : 1 }]
  set hold_swaps 0
  set hold_swaps_back 0
  if { $hold_swaps_on } {
    set short_endpoints {}
    foreach endpoint_path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
      set pin_name [get_full_name [get_property $endpoint_path endpoint]]
      # Output ports are left to the repair, as for the pads below.
      if { [string first "/" $pin_name] >= 0 } {
        lappend short_endpoints $pin_name
      }
    }
    set tried [dict create]
    foreach endpoint $short_endpoints {
      set hold [ulsc_hold_slack $endpoint]
      set swaps 0
      while { $hold < $hold_margin } {
        set candidate ""
        foreach inst_name [ulsc_hold_path_cells $endpoint] {
          if { [dict exists $tried $inst_name] } {
            continue
          }
          set inst [get_cells $inst_name]
          set master [get_property $inst ref_name]
          set slower [ulsc_slower_flavour $master]
          if { $slower != "" } {
            set candidate [list $inst_name $master $slower]
            break
          }
          dict set tried $inst_name 1
        }
        if { $candidate == "" } {
          break
        }
        lassign $candidate inst_name master slower
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$slower] 0]
        if { [ulsc_setup_through $inst_name] < $pad_setup_margin } {
          replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
          dict set tried $inst_name 1
          incr hold_swaps_back
          continue
        }
        incr hold_swaps
        incr swaps
        set hold [ulsc_hold_slack $endpoint]
      }
      puts [format "ECO hold swaps at %s: %d swaps, hold %.1f ps at FF" $endpoint $swaps $hold]
    }
  }
  puts "ECO hold swaps: $hold_swaps kept, $hold_swaps_back taken back"

  # HOLD PADS
  # The hold repair pads an input only where the cell that drives it keeps its setup margin on all
  # its paths, and a scan flop's output usually also feeds the logic. On tile run 62 it left
  # 467 buffers and still -26.3 ps at FF on scan inputs in the twiddle generators, whose drivers'
  # functional paths are the tile's tightest, and -44.1 ps at the head of chain 0, which the port
  # drives; padding those scan inputs left -10.3 ps at FF on functional inputs. A cell input still
  # short of the hold margin at the fast corner is therefore padded on its own, one BUFx2 at a
  # time beside the cell, at most twelve, while its own paths keep a setup margin at the slow
  # corner. Output ports are left to the repair. A pad is one short net beside the cell, which
  # the route hardly moves, so ULSC_ECO_PAD_SETUP_MARGIN may keep less than the stage's setup
  # margin; a pad is added only while the input's setup exceeds it by 20 ps, about a BUFx2 at SS.
  # The names are taken first, since an inserted buffer invalidates the paths found before it
  # (the stage stopped with signal 11 after the first pad).
  set scan_pads 0
  set scan_inputs {}
  foreach endpoint_path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
    set pin_name [get_full_name [get_property $endpoint_path endpoint]]
    if { [string first "/" $pin_name] >= 0 } {
      lappend scan_inputs $pin_name
    }
  }
  foreach pin_name $scan_inputs {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set units [$block getDbUnitsPerMicron]
    for { set pad 0 } { $pad < 12 } { incr pad } {
      set hold Inf
      foreach path [find_timing_paths -to [get_pins $pin_name] -path_delay min -corner fast] {
        set hold [expr { min($hold, [get_property $path slack]) }]
      }
      set setup Inf
      foreach path [find_timing_paths -to [get_pins $pin_name] -path_delay max -corner slow] {
        set setup [expr { min($setup, [get_property $path slack]) }]
      }
      if { $hold >= $hold_margin || $setup < $pad_setup_margin + 20.0 } {
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
        -buffer_name eco_hold_pad_$scan_pads
      incr scan_pads
    }
    puts [format "ECO hold pad input %s: %d pads, hold %.1f ps at FF, setup %.1f ps at SS" $pin_name $pad \
      $hold $setup]
  }
  puts "ECO hold pads: $scan_pads on [llength $scan_inputs] inputs"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr inserted
    } elseif { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      incr resized
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name state} $before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }
  puts "ECO cells: $inserted inserted, $resized resized, $removed removed"
  report_eco_slack repaired
  if { [env_var_or_empty ULSC_ECO_STOP] == "repairs" } {
    report_checks -path_delay max -group_path_count 5 -corner slow -format end
    puts "ECO stopped after its repairs (ULSC_ECO_STOP), nothing written"
    exit 0
  }

  # Only new and resized cells move, so the rest of the routing stays valid.
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  # Where the new cells find no room between locked ones (DPL-0036), the placement is run again
  # with every cell free. That costs the wires of each moved cell, which are destroyed below.
  set placement_failed [catch { detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS] } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $placement_failed } {
    if { ![string match "*DPL-0036*" $message] } {
      error $message
    }
    puts "ECO placement with unchanged cells locked failed, placing again with every cell free"
    log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  }
  check_placement -verbose

  # Destroy the wires of every net whose pins changed or whose cells moved or changed footprint.
  # The resizer already drops them on some such nets, so this catches the rest. A net keeps its
  # wires where its cells only changed threshold voltage: on tile run 62 the stage destroyed the
  # wires of 3,478 nets, 1,070 of its 1,358 resizes were such swaps, and the rerouted nets came
  # back with detours (80 um of wire became 215 um on one net, and setup fell from -2.8 ps to
  # -139.4 ps there).
  set after [instance_state $block]
  set touched 0
  set destroyed 0
  dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins }]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if { ![dict exists $before $inst_name] ||
        ![same_footprint [dict get $before $inst_name] [dict get $after $inst_name]] } {
        set changed 1
      }
    }
    if { !$changed } {
      continue
    }
    incr touched
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set moved 0
  dict for {name state} $before {
    if { [dict exists $after $name] && [lrange $state 1 end] != [lrange [dict get $after $name] 1 end] } {
      incr moved
    }
  }
  puts "ECO placement moved $moved earlier cells, $touched nets touched, $destroyed wires destroyed here"

  # ROUTE
  # The router lays every net again from these guides. On a database that an earlier ECO pass had
  # routed (run 60e1) the incremental global route ended with overflow (GRT-0116) after a
  # placement that moved cells by 3.2 um at most, so overflow is allowed here and left to the
  # detailed router, whose violations the stage counts below. Layers are assigned with each wire's
  # resistance in view, as in the flow's global route stage.
  set resistance_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]
  log_cmd global_route -end_incremental -allow_congestion {*}$resistance_aware \
    -congestion_report_file $reports_dir/6_eco_congestion.rpt

  # The database before the route, with its guides, from which a stopped route starts again.
  log_cmd write_db $eco_checkpoint
  set stream [open $eco_counts w]
  puts $stream "set inserted $inserted\nset resized $resized\nset removed $removed"
  close $stream
  file delete $eco_reroute_nets
}
if { $timing_eco && $resume } {
  set stream [open $eco_reroute_nets]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "ECO resume: no net $name in $eco_checkpoint"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO resume: wires of $name destroyed"
  }
}
file delete $eco_resume_marker

if { $timing_eco } {
  source_step_tcl PRE DETAIL_ROUTE
  set_propagated_clock [all_clocks]
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append route_args " -verbose 1"
  set route_args [expr { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ?
    $::env(DETAILED_ROUTE_ARGS) : [concat $route_args {-drc_report_iter_step 5}] }]
  set drc_report $reports_dir/6_eco_route_drc.rpt
  set route_args [concat [list -output_drc $drc_report -output_maze $results_dir/maze.log] $route_args]
  file delete $drc_report
  route_eco {*}$route_args

  # ANTENNAS
  set round 0
  while { [check_antennas] > 0 && $round < $antenna_rounds } {
    if { ![repair_antennas] } {
      break
    }
    route_eco {*}$route_args
    incr round
  }
  set antenna_nets [check_antennas -report_file $reports_dir/6_eco_antennas.log]
  set violations [route_violations $drc_report]
  if { ![design_is_routed] } {
    error "ECO left unrouted nets"
  }

  # FILL
  log_cmd filler_placement $::env(FILL_CELLS)
}

# WRITE
check_placement
global_connect
log_cmd write_db $results_dir/6_1_fill.odb
log_cmd write_sdc -no_timestamp $results_dir/6_1_fill.sdc
file copy -force $results_dir/6_1_fill.sdc $results_dir/6_final.sdc

# RESULT
# The routed figures come from the flow's own extraction of the patched database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/6_1_fill.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results_dir/6_1_fill.spef
}
report_eco_slack routed
puts "ECO cells: $inserted inserted, $resized resized, $removed removed"
puts "ECO router violations: $violations$route_note, antenna nets: $antenna_nets"

# The database is written first, so that a failed route can still be inspected. A database
# that came with router violations the ECO cannot remove names their count in
# ULSC_ECO_KNOWN_VIOLATIONS; the stage fails on any beyond them.
set known [expr { [env_var_exists_and_non_empty ULSC_ECO_KNOWN_VIOLATIONS] ? $::env(ULSC_ECO_KNOWN_VIOLATIONS) : 0 }]
if { $violations > $known } {
  error "ECO route left $violations violations ($known known in the input), see $drc_report"
}
