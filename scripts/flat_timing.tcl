# FLAT TIMING ACROSS BOTH LEVELS
# Reads the routed netlists of the top and the tile with their extracted parasitics, each tile
# copy by its instance path, and times the whole subsystem in one mode at one corner. One corner
# a session, since several loaded together mix their clock latencies. With FLAT_LEVEL=tile the
# tile is timed alone, which gives its own clock tree figures.
#
#   sta -no_init -exit scripts/flat_timing.tcl
#   env: FLAT_LEVEL (flat, tile), FLAT_MODE (func, mbist, shift), FLAT_CORNER (slow, fast),
#   FLAT_TILE (tile sign-off folder), FLAT_TOP (top sign-off folder), FLAT_REPORT (report file)
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_dir $::env(FLAT_TILE)
set top_dir $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)

proc need_file {path} {
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES
# Standard cells at the corner, and the typical-only SRAM views, which the SDC derates by 10%.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
# The libraries of the dates that the flow's platform reads; some groups ship a later one too.
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $dates $group].lib*]
    if {[llength $found] != 1} {
      puts "FLAT ERROR expected one $group $vt $tag library, found [llength $found]"
      exit 1
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  lappend libraries [need_file $library_dir/$macro.lib]
}
foreach library $libraries {
  read_liberty $library
}

# NETLISTS AND PARASITICS
set spef_corner [dict get {slow SS fast FF} $corner]
read_verilog [need_file $tile_dir/layout/final.v]
if {$level eq "tile"} {
  link_design ulsc_tile
  read_spef [need_file $tile_dir/parasitics/$spef_corner.spef]
  set sdc constraints/ulsc_tile.$mode.sdc
} else {
  read_verilog [need_file $top_dir/layout/final.v]
  link_design ulsc_top
  set tiles [get_cells -filter "ref_name == ulsc_tile" *]
  if {[llength $tiles] != 8} {
    puts "FLAT ERROR found [llength $tiles] tile instances, expected 8"
    exit 1
  }
  read_spef [need_file $top_dir/parasitics/$spef_corner.spef]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [need_file $tile_dir/parasitics/$spef_corner.spef]
  }
  set sdc constraints/ulsc_top.$mode.sdc
}

# CONSTRAINTS
# The level's mode file, read after the parasitics so that the port budgets count from the mean
# clock arrival over every register that is timed.
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# REPORTS
set out [open $report w]
proc line {out text} {
  puts $text
  puts $out $text
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set unit 1e-12
line $out [format "FLAT %s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $level $mode $corner [expr {$setup / $unit}] [expr {$setup_tns / $unit}] [expr {$hold / $unit}] \
  [expr {$hold_tns / $unit}]]
close $out

# CLOCK TREE
# Insertion delay and skew over every register of the level, the tiles' included when flat.
report_clock_latency -include_internal_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
check_setup -verbose >> $report
