# SRAM CLOCK PINS
# Each SRAM clock pin joins the register-tree leaf net whose buffer is nearest to it. In the
# tile the SRAMs get leaf buffers of their own, by the script that also balances the register
# tree and the clock gates.
set block [ord::get_db_block]
if {$::env(DESIGN_NAME) eq "ulsc_tile"} {
  source $::env(ULSC_SCRIPTS)/tile_clock_balance.tcl
} elseif {[info exists ::ulsc_sram_clocks]} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks 0
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK" && [$pin isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} continue
    lappend leaves [list $net {*}[$driver getAvgXY]]
  }
  foreach entry $::ulsc_sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance Inf
    foreach leaf $leaves {
      lassign $leaf net found leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set best $net
        set distance $d
      }
    }
    $pin connect [expr {$best eq "" ? $root : $best}]
  }
  puts "Attached [llength $::ulsc_sram_clocks] SRAM clock pins to register leaves"
}

# PORT BUDGETS AFTER THE TREE
# The SDC's port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(ULSC_SDC)
estimate_parasitics -placement
if {$::env(DESIGN_NAME) eq "ulsc_tile"} {
  source $::env(ULSC_SCRIPTS)/tile_useful_skew.tcl
  source $::env(ULSC_SCRIPTS)/scan_reorder.tcl
  source $::env(ULSC_SCRIPTS)/tile_ties.tcl
  estimate_parasitics -placement
}
# Setup repair stops after 300 iterations, since a path that the tree's skew breaks gains little
# from sizing here and the routed tile is repaired again. Hold is repaired in full.
repair_timing_helper -max_iterations 300
detailed_placement
