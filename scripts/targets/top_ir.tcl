# The top's static drop with each tile's current drawn over its supply pin shapes.
#
# A block's power is drawn at the middle of each of its pin shapes in OpenROAD's analysis. The
# tile states its M6 straps as pins only where the top's M7 straps land on them. Here every pin
# shape longer than 5.4 um is cut into pieces of about 5.4 um, each piece or shorter shape is a
# sink of its own drawing an equal share of the tile's sign-off power, and the tile itself is
# taken off the supply nets. With TOP_IR_SPREAD = 0 each strap is drawn as one pin as long as
# the tile, the view before the landings, with its current at its middle.
#
# Each rail is fed at the bumps of the floorplan plan, as the top's sign-off is. With
# TOP_IR_SOURCES = pins the top's M9 pins feed it instead, every strap along its whole length.

package require json

set out $::env(TOP_IR_OUT)
file mkdir $out
set spread [expr {[info exists ::env(TOP_IR_SPREAD)] ? $::env(TOP_IR_SPREAD) : 1}]
set sources [expr {[info exists ::env(TOP_IR_SOURCES)] ? $::env(TOP_IR_SOURCES) : "bumps"}]
if {$sources ni {bumps pins}} {
  puts "TOP_IR FAIL: TOP_IR_SOURCES is $sources, not bumps or pins"
  exit 1
}
set limit_pct $::env(TOP_IR_LIMIT_PCT)
set supply 0.7
set piece_um 5.4

# DESIGN AND LIBRARIES
read_db $::env(TOP_IR_ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_sdc $::env(TOP_IR_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [::json::json2dict [read [open $::env(TOP_IR_TILE_REPORT)]]]
set tile_watts [expr {[dict get $report figures power_mw] / 1000.0}]
puts "tile power [format %.1f [expr {$tile_watts * 1000}]] mW from $::env(TOP_IR_TILE_REPORT)"

# TILE VIEW
# TOP_IR_TILE_LEF puts another view of the tile in place of the database's, to read a change of
# the tile's pins before the top is built on it. The top's grid and cuts stay as they are.
set tile_master ulsc_tile
if {[info exists ::env(TOP_IR_TILE_LEF)] && $::env(TOP_IR_TILE_LEF) ne ""} {
  set stream [open $::env(TOP_IR_TILE_LEF)]
  regsub -all {\mulsc_tile\M} [read $stream] ulsc_tile_view view
  close $stream
  set stream [open $out/tile_view.lef w]
  puts -nonewline $stream $view
  close $stream
  read_lef $out/tile_view.lef
  set view [[ord::get_db] findMaster ulsc_tile_view]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulsc_tile" && ![$inst swapMaster $view]} {
      puts "TOP_IR FAIL: [$inst getName] does not take the view of $::env(TOP_IR_TILE_LEF)"
      exit 1
    }
  }
  set tile_master ulsc_tile_view
  puts "tile view from $::env(TOP_IR_TILE_LEF)"
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  puts "TOP_IR FAIL: [llength $tiles] tiles found, 8 expected"
  exit 1
}

# PIECES OF THE TILE PINS
# Tiles are placed R0 or MY.
proc pin_pieces {inst net_name piece_dbu whole} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x_origin y_origin
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    puts "TOP_IR FAIL: [$inst getName] is placed $orient"
    exit 1
  }
  set pieces {}
  set rows [dict create]
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$whole} {
        dict set rows [list [[$box getTechLayer] getName] [expr {$y_origin + [$box yMin]}] [expr {[$box yMax] - [$box yMin]}]] 1
        continue
      }
      if {$orient eq "R0"} {
        set left [expr {$x_origin + [$box xMin]}]
        set right [expr {$x_origin + [$box xMax]}]
      } else {
        set left [expr {$x_origin + [$master getWidth] - [$box xMax]}]
        set right [expr {$x_origin + [$master getWidth] - [$box xMin]}]
      }
      set bottom [expr {$y_origin + [$box yMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set count [expr {max(1, round(double($right - $left) / $piece_dbu))}]
      set step [expr {($right - $left) / $count}]
      for {set k 0} {$k < $count} {incr k} {
        set x0 [expr {$left + $k * $step}]
        set x1 [expr {$k == $count - 1 ? $right : $x0 + $step}]
        lappend pieces [list [[$box getTechLayer] getName] $x0 $bottom [expr {$x1 - $x0}] $height]
      }
    }
  }
  foreach row [dict keys $rows] {
    lassign $row layer bottom height
    lappend pieces [list $layer $x_origin $bottom [$master getWidth] $height]
  }
  return $pieces
}

# SINKS
# One master for each piece size and supply, written as LEF here.
set piece_dbu [expr {round($piece_um * $dbu)}]
set sizes [dict create]
set plan {}
foreach inst $tiles {
  foreach net_name {VDD VSS} {
    set pieces [pin_pieces $inst $net_name $piece_dbu [expr {!$spread}]]
    lappend plan [list $inst $net_name $pieces]
    foreach piece $pieces {
      lassign $piece layer x y width height
      dict set sizes "$net_name $layer $width $height" 1
    }
  }
}

set lef [open $out/sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
set masters [dict create]
set index 0
foreach size [dict keys $sizes] {
  lassign $size net_name layer width height
  set name ulsc_ir_sink_$index
  incr index
  dict set masters $size $name
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set w [expr {double($width) / $dbu}]
  set h [expr {double($height) / $dbu}]
  puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $w $h ;\n    END\n  END $net_name"
  puts $lef "END $name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/sinks.lef

set db [ord::get_db]
foreach entry $plan {
  lassign $entry inst net_name pieces
  set net [$block findNet $net_name]
  [$inst findITerm $net_name] disconnect
  set share [expr {$tile_watts / [llength $pieces]}]
  set k 0
  foreach piece $pieces {
    lassign $piece layer x y width height
    set master [$db findMaster [dict get $masters "$net_name $layer $width $height"]]
    set name "ir_sink_[$inst getName]_${net_name}_$k"
    incr k
    set sink [odb::dbInst_create $block $master $name]
    $sink setLocation $x $y
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst $name -power $share
  }
  puts "[$inst getName] $net_name: $k sinks of [format %.2f [expr {$share * 1e6}]] uW"
}

# ANALYSIS
# The analysis's own bump pattern (-source_type BUMPS) starts at the die's corner and serves only
# a net without pins, so the plan's bumps go in as a source file: centre, pad size and volts of
# each bump. A source is every M9 node of the rail under the pad.
set verdict PASS
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {$sources eq "bumps"} {
    set vsrc $out/$net_name.vsrc
    exec $::env(PYTHON_EXE) $::env(ULSC_ROOT)/scripts/bump_sources.py --vsrc $net_name $volts > $vsrc
    set stream [open $vsrc]
    set bumps [llength [split [string trim [read $stream]] \n]]
    close $stream
    if {$bumps == 0} {
      puts "TOP_IR FAIL: no bumps for $net_name in $vsrc"
      exit 1
    }
    puts "$net_name: $bumps bumps from the floorplan plan"
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out/$net_name.voltage.csv
  } else {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  }

  set file [open $out/$net_name.voltage.csv]
  gets $file
  set worst 0.0
  set where ""
  set rows 0
  set tile_worst 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts]} {
      puts "TOP_IR FAIL: unread line in $net_name.voltage.csv: $line"
      exit 1
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at ($x, $y)"
    }
    if {[string match ir_sink_* $instance] || [string match u_tile* $instance]} {
      set tile_worst [expr {max($tile_worst, $drop)}]
    }
  }
  close $file
  puts [format "TOP_IR %s worst drop at the tile pins %.2f mV" $net_name [expr {$tile_worst * 1000}]]
  if {$rows == 0} {
    puts "TOP_IR FAIL: no voltages for $net_name"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "TOP_IR %s worst drop %.2f mV (%.2f%%) at %s, %d terminals" $net_name [expr {$worst * 1000}] $pct $where $rows]
  if {$pct > $limit_pct} {
    set verdict FAIL
  }
}
set feed [expr {$sources eq "bumps" ? {fed at the bumps} : {fed over the M9 straps}}]
puts "TOP_IR $verdict against $limit_pct% ([expr {$spread ? {current over the tile pin shapes} : {current at the middles of whole straps}}], $feed)"
if {$verdict ne "PASS"} {
  exit 1
}
