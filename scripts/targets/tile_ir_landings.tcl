# DESIGN AND LIBRARIES
# Cells added after the floorplan (placement repair, the tree) have no supply connection in the
# flow's databases before routing, 13,665 of them on run 57's tree, and a cell without one draws
# no current in the analysis. The database's own connection rules are applied first.
read_db $::env(TILE_IR_ODB)
global_connect
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$lib.lib
}
read_sdc $::env(TILE_IR_SDC)
source $platform/setRC.tcl

set out $::env(TILE_IR_OUT)
file mkdir $out
set supply 0.7
set limit_pct $::env(TILE_IR_LIMIT_PCT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POWER
# The cells at vectorless activity draw about three times the sign-off's workload power, so the
# macros are raised by the same ratio over their stated power, and every drop is scaled to the
# sign-off's 155.5 mW afterwards. Drop is linear in the current.
set signoff_mw 155.5
set macro_mw [dict create fakeram_256x64 3.0 fakeram_256x128 5.0 fakeram7_256x32 1.5]
sta::with_output_to_variable power_report {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w]} {
  puts "TILE_IR FAIL: no total in the power report"
  exit 1
}
set cells_mw [expr {($total_w - $macro_w) * 1000}]
set macros {}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    lappend macros $inst [dict get $macro_mw $master]
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
  }
}
set ratio [expr {$cells_mw / ($signoff_mw - $macro_total)}]
foreach {inst mw} $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ratio * $mw / 1000.0}]
}
set scale [expr {$signoff_mw / ($cells_mw + $ratio * $macro_total)}]
puts [format "TILE_IR power: cells %.1f mW vectorless, macros %.1f mW stated and raised by %.3f, drops scaled by %.4f" \
  $cells_mw $macro_total $ratio $scale]

# M7 LANDINGS
# From the top's plan, in tile coordinates: tile 0 stands R0. TILE_IR_M7_STEP tries another
# step with the same mirror axis.
set top [exec $::env(PYTHON_EXE) $::env(ULSC_ROOT)/flow/floorplan/floorplan.py ulsc_top tcl]
set m7 [dict get $top supply m7]
set strap_width [dict get $m7 width]
set step [dict get $m7 step]
set first [dict get $m7 first]
set rail [dict get $m7 first_rail]
if {[info exists ::env(TILE_IR_M7_STEP)] && $::env(TILE_IR_M7_STEP) ne ""} {
  set step $::env(TILE_IR_M7_STEP)
  set axis [dict get $top axis]
  set index [expr {int(floor(($axis - $strap_width / 2) / $step + 1e-9))}]
  set first [expr {$axis - $index * $step}]
  set rail [expr {$index % 2 == 0 ? "POWER" : "GROUND"}]
}
set origin [lindex [dict get $top tiles 0] 0]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set landings [dict create VDD {} VSS {}]
for {set centre [expr {$first - $origin}]} {$centre - $strap_width / 2 < $width} {set centre [expr {$centre + $step}]} {
  set left [expr {max(0.0, $centre - $strap_width / 2)}]
  set right [expr {min($width, $centre + $strap_width / 2)}]
  if {$right > $left} {
    dict lappend landings [expr {$rail eq "POWER" ? "VDD" : "VSS"}] [list [expr {round($left * $dbu)}] [expr {round($right * $dbu)}]]
  }
  set rail [expr {$rail eq "POWER" ? "GROUND" : "POWER"}]
}

proc analyze {label} {
  global out supply scale
  set worst_pct 0.0
  foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $out/${label}_$net_name.voltage.csv
    set file [open $out/${label}_$net_name.voltage.csv]
    gets $file
    set worst 0.0
    set where ""
    set rows 0
    while {[gets $file line] >= 0} {
      lassign [split $line ,] instance terminal layer x y volts
      if {![string is double -strict $volts]} {
        puts "TILE_IR FAIL: unread line in ${label}_$net_name.voltage.csv: $line"
        exit 1
      }
      incr rows
      set drop [expr {$scale * ($net_name eq "VDD" ? $supply - $volts : $volts)}]
      if {$drop > $worst} {
        set worst $drop
        set where "$instance at ($x, $y)"
      }
    }
    close $file
    if {$rows == 0} {
      puts "TILE_IR FAIL: no voltages for $net_name"
      exit 1
    }
    set pct [expr {100.0 * $worst / $supply}]
    set worst_pct [expr {max($worst_pct, $pct)}]
    puts [format "TILE_IR %s %s worst drop %.2f mV (%.2f%%) at %s" $label $net_name [expr {$worst * 1000}] $pct $where]
  }
  return $worst_pct
}

# ANALYSIS
# First fed over the whole M6 pins, as the sign-off's check feeds the tile, then only at the
# landings, where the top's M7 straps feed it.
analyze straps
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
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
    foreach landing [dict get $landings $net_name] {
      lassign $landing left right
      odb::dbBox_create $pin $layer $left $low $right $high
    }
  }
  puts "TILE_IR $net_name: [llength $straps] M6 straps, [llength [dict get $landings $net_name]] M7 straps of step $step um"
}
set worst_pct [analyze landings]
set verdict [expr {$worst_pct > $limit_pct ? "FAIL" : "PASS"}]
puts [format "TILE_IR %s against %.1f%%: %.2f%% with the tile fed at the M7 landings" $verdict $limit_pct $worst_pct]
if {$verdict ne "PASS"} {
  exit 1
}
