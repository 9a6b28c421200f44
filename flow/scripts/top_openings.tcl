source $::env(ULSC_SCRIPTS)/plan.tcl

# REPEATERS ALONG THE WEST OPENINGS
# A wire from a west pin to the spine was buffered along its Steiner tree, which runs over a
# tile, where there are no rows, and legalization then moved its buffers up to 255 um to the
# nearest free rows. Each west port's wire therefore gets three repeaters, placed and held
# along its own opening at the pin's height, at a third, two thirds and the spine's end of the
# opening. The wires between the pin and the spine's end are kept from placement and repair
# (dont_touch), and what lies beyond the last repeater stays within the spine's columns. The
# repeaters themselves are held only by their placement (FIRM), since the resizer cannot buffer
# a net whose load is dont_touch (RSZ-3006).
# The clocks are left to the tree builder.
set plan [ulsc_plan]
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster BUFx6f_ASAP7_75t_L]
set buffer_width [$master getWidth]
lassign [dict get $plan spine] spine_west
set spine_end [expr {$spine_west + [dict get $plan halo]}]
set columns [list [expr {$spine_end / 3.0}] [expr {2.0 * $spine_end / 3.0}] $spine_end]
set die_west [[$block getDieArea] xMin]
set used [dict create]

# A legal site in the row nearest to a point, beside the repeaters already placed in that row
proc ulsc_site {x y} {
  upvar block block used used buffer_width buffer_width
  set x_dbu [ulsc_dbu $x]
  set y_dbu [ulsc_dbu $y]
  set best ""
  set distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} continue
    set d [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_dbu)}]
    if {$d < $distance} {
      set distance $d
      set best $row
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No row at $x $y for a west repeater"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set key [list [$box yMin] [expr {int($x)}]]
  set offset [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
  dict set used $key [expr {$offset + $buffer_width}]
  set site_x [expr {[$box xMin] + $site_width * int(($x_dbu - $offset - [$box xMin]) / $site_width)}]
  return [list $site_x [$box yMin] [$best getOrient]]
}

proc ulsc_repeater {name x y} {
  upvar block block master master used used buffer_width buffer_width
  set inst [odb::dbInst_create $block $master $name]
  lassign [ulsc_site $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  return $inst
}

set count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK}} continue
  set name [$term getName]
  if {$name in {clk ring_clk}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[$box xMin] != $die_west} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $term connect $net
  }
  set plain [string map {[ _ ] {}} $name]

  set repeaters {}
  foreach x $columns index {0 1 2} {
    lappend repeaters [ulsc_repeater "west_${plain}_$index" $x $y]
  }

  # Pin side first: input wires run pin, repeaters 0 to 2, loads; outputs the other way. A
  # repeater's output net takes a name of its own, since Verilog keeps nets and instances in one
  # name space.
  if {[$term getIoType] eq "INPUT"} {
    set loads [odb::dbNet_create $block "west_${plain}_loads"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads
    }
    set previous $net
    foreach repeater $repeaters index {0 1 2} {
      [$repeater findITerm A] connect $previous
      if {$index < 2} {
        set previous [odb::dbNet_create $block "west_${plain}_${index}_out"]
      } else {
        set previous $loads
      }
      [$repeater findITerm Y] connect $previous
    }
    set held [list $net [[[lindex $repeaters 0] findITerm Y] getNet] [[[lindex $repeaters 1] findITerm Y] getNet]]
  } else {
    # The core's net gives up the port's name, which Verilog would read as the port itself.
    $term disconnect
    $net rename "core_$plain"
    set previous $net
    foreach repeater [lreverse $repeaters] index {2 1 0} {
      [$repeater findITerm A] connect $previous
      set previous [odb::dbNet_create $block "west_${plain}_${index}_out"]
      [$repeater findITerm Y] connect $previous
    }
    $term connect $previous
    set held [list $previous [[[lindex $repeaters 1] findITerm Y] getNet] [[[lindex $repeaters 2] findITerm Y] getNet]]
  }
  foreach held_net $held {
    $held_net setDoNotTouch 1
  }
  incr count
}
puts "West repeaters: $count wires, [expr {3 * $count}] repeaters"
