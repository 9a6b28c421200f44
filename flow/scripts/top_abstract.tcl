# VIEWS OF THE TOP (hand-off)
# The chip team places the subsystem as one block. Its LEF comes from the final database, with
# the obstructions of routing and cut layers inside the outline (lef_filter.tcl), and its Liberty
# from sign-off's export with that corner's parasitics, one corner a session (with several
# corners loaded the fast view gets the slow clock-to-output). The tiles are their own views at
# the same corner. The Liberty is written in func, without port drivers, which
# write_timing_model would otherwise count into every arc.
#   ULSC_ABSTRACT_CORNER  all (the LEF) or slow, typ, fast
#   ULSC_ABSTRACT_DB      the database: the final one for the LEF, sign-off's export otherwise
#   ULSC_ABSTRACT_SPEF    that corner's parasitics
#   ULSC_ABSTRACT_DIR     where the views go
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
# The flow's read_liberty.tcl loops over and unsets a variable named corner.
set view_corner $::env(ULSC_ABSTRACT_CORNER)
set directory $::env(ULSC_ABSTRACT_DIR)
if {$view_corner ne "all"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ULSC_ABSTRACT_DB)
set block [ord::get_db_block]
puts "Top views from $::env(ULSC_ABSTRACT_DB) ($view_corner)"

if {$view_corner eq "all"} {
  write_abstract_lef -bloat_factor 0 $directory/ulsc_top.lef.raw
  source $::env(ULSC_SCRIPTS)/lef_filter.tcl
  set dropped [ulsc_lef_filter $directory/ulsc_top.lef.raw $directory/ulsc_top.lef $block]
  puts "Top LEF: obstructions left out: $dropped"
} else {
  set spef $::env(ULSC_ABSTRACT_SPEF)
  if {![file isfile $spef]} {
    error "no parasitics for the top's $view_corner view: $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  set no_port_drivers 1
  source $::env(ULSC_ROOT)/constraints/ulsc_top.func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ulsc_top_$view_corner $directory/ulsc_top_$view_corner.lib
  set stream [open $directory/ulsc_top_$view_corner.lib]
  set text [read $stream]
  close $stream
  set pins [regexp -all {\n\s*pin\(} $text]
  if {$pins == 0} {
    error "the top's $view_corner view has no pin"
  }
  puts [format "Top view %s: %d pins, worst setup slack %s ps in func" $view_corner $pins [sta::format_time [sta::worst_slack_cmd max] 1]]
}
