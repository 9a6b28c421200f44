# VIEWS OF THE TILE
# The views come from the newest of the ECO's, the routed, the placed and the floorplanned tile. The
# floorplan is enough for the top's synthesis. The LEF is written once and the Liberty in a
# session for each corner (slow, fast, typical), since with several corners loaded the fast view
# gets the slow clock-to-output. The SDC is read in its abstract mode, without port drivers,
# which the view would otherwise count into every arc.
set database $::env(RESULTS_DIR)/2_floorplan.odb
set stage floorplan
# The ECO stage's database (eco.mk) follows the routed one.
foreach {candidate candidate_stage} [list \
    $::env(RESULTS_DIR)/3_6_place_repair_timing.odb placed \
    $::env(RESULTS_DIR)/6_final.odb routed \
    [file join [file dirname $::env(RESULTS_DIR)] eco 6_final.odb] routed] {
  if {[file exists $candidate] && (![file exists $database] || [file mtime $candidate] >= [file mtime $database])} {
    set database $candidate
    set stage $candidate_stage
  }
}
# A database named by ULSC_ABSTRACT_DB overrides the choice, and its name gives its stage. With
# ULSC_ABSTRACT_SPEF it is a routed tile and those are its parasitics at the session's corner
# (the hand-off's views, from sign-off's export of the final tile).
set parasitics ""
if {[info exists ::env(ULSC_ABSTRACT_DB)] && $::env(ULSC_ABSTRACT_DB) ne ""} {
  set database $::env(ULSC_ABSTRACT_DB)
  switch -glob -- [file tail $database] {
    6_* {set stage routed}
    4_* - 5_* {set stage tree}
    3_* {set stage placed}
    default {set stage floorplan}
  }
  if {[info exists ::env(ULSC_ABSTRACT_SPEF)] && $::env(ULSC_ABSTRACT_SPEF) ne ""} {
    set parasitics $::env(ULSC_ABSTRACT_SPEF)
    set stage routed
  }
}
puts "Tile views from $database ($stage)"
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set sdc_mode abstract
read_sdc $::env(ULSC_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set directory $::env(ULSC_ABSTRACT_DIR)

if {$::env(ULSC_ABSTRACT_CORNER) eq "all"} {
  source $::env(ULSC_SCRIPTS)/plan.tcl

  # OBSTRUCTIONS
  # M1 to M5 are the tile's own. On M6 the tile owns the bands between reserved tracks, and
  # the reserved tracks stay open to the top with their spacing.
  set m6 [dict get [ulsc_plan] m6]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set group [expr {[dict get $m6 pitch] * [dict get $m6 every]}]
  set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
  for {set centre [dict get $m6 offset]} {$centre < $height} {set centre [expr {$centre + $group}]} {
    set low [ulsc_dbu [expr {$centre + 0.048}]]
    set high [ulsc_dbu [expr {min($centre + $group - 0.048, $height)}]]
    if {$high > $low} {
      odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $low [$die xMax] $high
    }
  }

  # SUPPLY PINS AT THE M7 LANDINGS
  # The top's drop check draws a block's current at the middle of each pin shape. A strap stated
  # as one pin as long as the tile would carry the whole current along its one track to the
  # nearest M7 strap, so the view states each strap only under the top's M7 straps of its rail.
  # The rest of the strap stays under its band's obstruction. Tile 0 stands R0, and the mirrored
  # top grid gives every copy the same landings in tile coordinates.
  set top [exec $::env(PYTHON_EXE) $::env(ULSC_ROOT)/flow/floorplan/floorplan.py ulsc_top tcl]
  set m7 [dict get $top supply m7]
  set strap_width [dict get $m7 width]
  set origin [lindex [dict get $top tiles 0] 0]
  set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
  set landings [dict create VDD {} VSS {}]
  set rail [dict get $m7 first_rail]
  for {set centre [expr {[dict get $m7 first] - $origin}]} {$centre - $strap_width / 2 < $width} \
      {set centre [expr {$centre + [dict get $m7 step]}]} {
    set left [expr {max(0.0, $centre - $strap_width / 2)}]
    set right [expr {min($width, $centre + $strap_width / 2)}]
    if {$right > $left} {
      dict lappend landings [expr {$rail eq "POWER" ? "VDD" : "VSS"}] [list [ulsc_dbu $left] [ulsc_dbu $right]]
    }
    set rail [expr {$rail eq "POWER" ? "GROUND" : "POWER"}]
  }
  foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set straps {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend straps [list [$box getTechLayer] [$box yMin] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    foreach strap $straps {
      lassign $strap layer low high
      foreach landing [dict get $landings $name] {
        lassign $landing left right
        odb::dbBox_create $pin $layer $left $low $right $high
      }
    }
    puts "$name pins: [llength $straps] M6 straps, [llength [dict get $landings $name]] M7 landings on each"
  }
  write_abstract_lef -bloat_factor 0 $directory/ulsc_tile.lef.raw

  # ONE LEF FOR EVERY STAGE
  # The writer also states the placed cells' threshold implant shapes as obstructions, and a
  # floorplan's cell edge below the outline, so that the view of the tree differed from the
  # routed one on six implant layers, and the top built on the first failed sign-off's macros
  # check against the second (top run 35). The top's tools read neither: its router and placer
  # see routing and cut layers only, and the merged GDS carries the tile's own layers. The
  # obstructions keep routing and cut layers inside the outline (lef_filter.tcl), so the LEF is
  # the same at every stage (pins and obstructions come from the floorplan).
  source $::env(ULSC_SCRIPTS)/lef_filter.tcl
  set dropped [ulsc_lef_filter $directory/ulsc_tile.lef.raw $directory/ulsc_tile.lef $block]
  puts "Tile LEF: obstructions left out: $dropped"
} else {
  # TIMING VIEW
  # The routed tile is timed with its extracted parasitics and its own clock tree, whose
  # insertion delay enters every arc. Before the tree the clock net is one wire to every
  # register, whose estimated delay would enter the view as clock tree delay, so that wire is
  # taken without resistance or capacitance.
  if {$stage eq "routed"} {
    # Without sign-off's parasitics the flow's own extraction stands: the final report's, or the
    # ECO stage's where the report skipped it (SKIP_REPORT_METRICS).
    if {$parasitics eq ""} {
      set parasitics [file join [file dirname $database] 6_final.spef]
      if {![file exists $parasitics]} {
        set parasitics [file join [file dirname $database] 6_1_fill.spef]
      }
    }
    read_spef $parasitics
    set_propagated_clock [all_clocks]
  } elseif {$stage eq "tree"} {
    # The clock is propagated before the estimate, which otherwise gives the clock nets no wire
    # (design review R19: 252.0 ps to the latest register at SS instead of 368.3 ps on run 57).
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  } else {
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]

  # REFERENCE LATENCY
  # The tile's port budgets count from its registers' mean clock arrival, so the top balances a
  # tile pin against that mean, not against the view's latest register (design review R20). It
  # is written beside the view, in ps at the session's corner; 0 before the tree.
  set ::clock_tree_built [expr {$stage in {tree routed}}]
  set reference [mean_clock_arrival clk]
  set stream [open $directory/ulsc_tile_$::env(ULSC_ABSTRACT_CORNER).clock w]
  puts $stream "mean_register_latency_ps [format %.2f $reference]"
  close $stream
  puts [format "Tile view %s: mean register clock latency %.1f ps (%s)" $::env(ULSC_ABSTRACT_CORNER) $reference $stage]

  # DERATES
  # write_timing_model leaves the SDC's derates out: the slow view of run 57's tree was the same
  # to the byte with and without them. The top derates the view's delay arcs with its own 5%, as
  # it would the tile's cells, but an input's setup and hold arcs are checks, which no derate
  # reaches. Each input's checks therefore take what the derates cost its worst path in the tile
  # alone: the slack without derates less the slack with them, in setup and in hold.
  set lib_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
  set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
  set derated [dict create]
  foreach port $inputs {
    dict set derated [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
  set_timing_derate -early 1.0 -cell_delay $lib_cells
  set_timing_derate -late 1.0 -cell_delay $lib_cells
  set shifts [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    lassign [dict get $derated $name] setup_derated hold_derated
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    # A port without a path to a register reads an infinite slack and has no check in the view.
    if {[string is double -strict $setup] && [string is double -strict $setup_derated] &&
        abs($setup) < 1e6 && abs($setup_derated) < 1e6} {
      dict set shifts $name setup_rising [expr {$setup - $setup_derated}]
    }
    if {[string is double -strict $hold] && [string is double -strict $hold_derated] &&
        abs($hold) < 1e6 && abs($hold_derated) < 1e6} {
      dict set shifts $name hold_rising [expr {$hold - $hold_derated}]
    }
  }
  set library $directory/ulsc_tile_$::env(ULSC_ABSTRACT_CORNER).lib
  write_timing_model -library_name ulsc_tile_$::env(ULSC_ABSTRACT_CORNER) $library.raw

  # The checks of each input pin move by its shifts. Every shift must find its check.
  set stream [open $library.raw]
  set lines [split [read $stream] "\n"]
  close $stream
  set pin ""
  set type ""
  set applied [dict create]
  set written {}
  set largest {0 0}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> found]} {
      set pin $found
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> found]} {
      set type $found
    } elseif {[dict exists $shifts $pin $type] && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      set shift [dict get $shifts $pin $type]
      set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
      dict set applied $pin $type 1
      set index [expr {$type eq "setup_rising" ? 0 : 1}]
      lset largest $index [expr {max([lindex $largest $index], $shift)}]
    }
    lappend written $line
  }
  dict for {name types} $shifts {
    dict for {check shift} $types {
      # An input that reaches no register (test_mode) reads no slack change and has no check.
      if {![dict exists $applied $name $check] && abs($shift) > 0.001} {
        error "the view has no $check check at input $name for its derate shift of $shift"
      }
    }
  }
  set stream [open $library w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  file delete $library.raw
  puts [format "Tile view %s: derate shifts at %d inputs, largest %.1f ps setup and %.1f ps hold" \
    $::env(ULSC_ABSTRACT_CORNER) [dict size $shifts] {*}$largest]
}
