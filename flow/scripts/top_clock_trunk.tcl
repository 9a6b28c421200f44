source $::env(ULSC_SCRIPTS)/plan.tcl
source $::env(ULSC_SCRIPTS)/sram_clock_detach.tcl

# CLOCK TRUNK
# The tree builder's own tree over the 1 mm spine was 13 buffers deep, with the registers' late
# arrivals spread over 142 ps at SS, and it left the end tiles' clock pins 60 ps after their
# target (run 32). The trunk is therefore built here as a binary tree along the spine's middle:
# from the clock pin through the middle channel to the root at half the die's height, then to
# the centres of the halves, quarters, eighths and sixteenths of the height, each branch of one
# level as long as the others. Each tile pair's clock pins sit within 8 um of a quarter's centre,
# and take their clock from that node. The registers hang on taps below the sixteenths, at most
# ulsc_tap_sinks a tap, except the pair stations listed in ULSC_CLOCK_STATIONS, whose taps hang on
# their pair's quarter node. The tree builder builds only below the taps (-clk_nets). The post-tree
# hook then matches the taps and the tile pins (top_clock_trim.tcl).
set plan [ulsc_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
lassign [dict get $plan spine] spine_west spine_east
set middle [expr {($spine_west + $spine_east) / 2.0}]
set height [dict get $plan height]
set levels 4
set ulsc_tap_sinks 180

# Trunk cells. A chain of BUFx12f in SLVT every 100 to 120 um was the fastest on the estimated
# clock wires (0.45 ps/um at SS, against 0.58 for BUFx24 in LVT every 136 um). The root and the
# halves' nodes drive two branches each.
set line_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set repeater_span 140.0

# A trunk buffer placed in the row nearest to a point. The detailed placement after the tree
# legalizes it.
proc ulsc_trunk_buffer {name master x y input} {
  upvar block block dbu dbu
  set inst [odb::dbInst_create $block $master $name]
  set x_dbu [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y_dbu [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu + [$master getWidth] > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y_dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No row at $x $y for the clock buffer $name"
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + $site * round(($x_dbu - $origin) / double($site))}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # Verilog keeps nets and instances in one name space.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A trunk wire from a net to a point along a path of corner points, with repeaters at equal
# spacing, at most span apart, and the node's own buffer at the end, or none where the master is
# empty. Returns the last buffer's output net.
proc ulsc_trunk_wire {name master input path {span ""}} {
  upvar block block dbu dbu line_master line_master repeater_span repeater_span
  if {$span eq ""} {
    set span $repeater_span
  }
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil($length / $span))}]
  set net $input
  set last [expr {$master eq "" ? $count - 1 : $count}]
  for {set index 1} {$index <= $last} {incr index} {
    set left [expr {$index * $length / $count}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      lassign $from from_x from_y
      lassign $to to_x to_y
      set part [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$left <= $part + 1e-6} {
        set fraction [expr {$part > 0 ? $left / $part : 0.0}]
        set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
        set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
        break
      }
      set left [expr {$left - $part}]
    }
    set label [expr {$index == $count ? $name : "${name}_r$index"}]
    set net [ulsc_trunk_buffer $label [expr {$index == $count ? $master : $line_master}] $x $y $net]
  }
  return $net
}

# TILE CLOCK PINS
# The tiles come off the clock net, and the tree builder never sees them.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulsc_tile"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend tile_pins $pin
  $pin disconnect
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 942 "Found [llength $tile_pins] tile clock pins, expected 8"
}

# Taps of equal count along the height, one buffer at the centroid of each, at most ulsc_tap_sinks
# registers a tap. Returns the taps' output nets.
proc ulsc_taps {name members driver} {
  upvar block block dbu dbu line_master line_master ulsc_tap_sinks ulsc_tap_sinks
  set members [lsort -real -index 2 $members]
  set count [expr {int(ceil([llength $members] / double($ulsc_tap_sinks)))}]
  set nets {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $members] / $count}]
    set last [expr {($group + 1) * [llength $members] / $count - 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach member [lrange $members $first $last] {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [expr {$last - $first + 1}]
    set tap [ulsc_trunk_buffer ${name}_$group $line_master [expr {$sum_x / $size}] [expr {$sum_y / $size}] $driver]
    foreach member [lrange $members $first $last] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend nets [$tap getName]
  }
  return $nets
}

# REGISTER TAPS
# The registers are sorted into sixteenths of the height, and each sixteenth into taps. The
# listed stations' registers are kept apart: ingress_N is the ingress and control station of
# pair N, egress_N its egress station.
set station_names [expr {[info exists ::env(ULSC_CLOCK_STATIONS)] ? $::env(ULSC_CLOCK_STATIONS) : ""}]
foreach station $station_names {
  if {![regexp {^(ingress|egress)_[0-3]$} $station]} {
    utl::error FLW 943 "Unknown pair station $station in ULSC_CLOCK_STATIONS"
  }
}
set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
set pitch [expr {$height / (1 << $levels)}]
set sinks [dict create]
set stations [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set member [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  set station ""
  if {[regexp {^u_(?:ingress_dist|ctl_parser)/gen_pair\[(\d)\]\.u_station/} $name -> pair]} {
    set station ingress_$pair
  } elseif {[regexp {^u_egress_merge/gen_pair\[(\d)\]\.u_station/} $name -> pair]} {
    set station egress_$pair
  }
  if {$station in $station_names} {
    dict lappend stations $station $member
    continue
  }
  set bin [expr {min((1 << $levels) - 1, int($y / double($dbu) / $pitch))}]
  dict lappend sinks $bin $member
}
foreach station $station_names {
  if {![dict exists $stations $station]} {
    utl::error FLW 944 "No register of the pair station $station on the clock"
  }
}

# ENTRY
# From a buffer at the clock pin along the middle channel to the root at the spine's middle
set box [[lindex [$clock_term getBPins] 0] getBBox]
set pin_x [expr {[$box xMax] / double($dbu) + 1.0}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set root_y [expr {$height / 2.0}]
set entry [ulsc_trunk_buffer clktrunk_entry $line_master $pin_x $pin_y $clock_net]
set root [ulsc_trunk_wire clktrunk_root $branch_master $entry \
  [list [list $pin_x $pin_y] [list $middle $pin_y] [list $middle $root_y]]]

# BINARY TREE ALONG THE SPINE
# Node (level, index) sits at the centre of its 2^level-th of the height. A node is built only if
# a tile pin or a register lies below it.
set nodes [dict create [list 0 0] $root]
set quarters [dict create]
set needed [dict create]
foreach bin [dict keys $sinks] {
  for {set level 1} {$level <= $levels} {incr level} {
    dict set needed [list $level [expr {$bin >> ($levels - $level)}]] 1
  }
}
for {set index 0} {$index < 4} {incr index} {
  dict set needed [list 1 [expr {$index >> 1}]] 1
  dict set needed [list 2 $index] 1
}
for {set level 1} {$level <= $levels} {incr level} {
  set span [expr {$height / (1 << $level)}]
  set master [expr {$level == 1 ? $branch_master : $line_master}]
  for {set index 0} {$index < (1 << $level)} {incr index} {
    if {![dict exists $needed [list $level $index]]} continue
    set parent_y [expr {($index / 2 + 0.5) * 2 * $span}]
    set y [expr {($index + 0.5) * $span}]
    set parent [dict get $nodes [list [expr {$level - 1}] [expr {$index / 2}]]]
    set node [ulsc_trunk_wire clktrunk_l${level}_$index $master $parent [list [list $middle $parent_y] [list $middle $y]]]
    # A quarter's node clocks its tile pair. Its registers branch off through a buffer of their
    # own beside the node, where the post-tree hook adds the delay that lines them up with the
    # tiles' registers.
    if {$level == 2} {
      dict set quarters $index [list $node $y]
      set node [ulsc_trunk_buffer clktrunk_registers_$index $line_master $middle $y $node]
    }
    dict set nodes [list $level $index] $node
  }
}

# Tile pins of each pair on its quarter's node, through a buffer beside the pin
set pair_quarters [dict create]
foreach pin $tile_pins {
  lassign [$pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set quarter [expr {min(3, int($y / ($height / 4)))}]
  set inside [expr {$x < $middle ? $spine_west + 2.0 : $spine_east - 2.0}]
  set name clktrunk_tile_[[$pin getInst] getName]
  set net [ulsc_trunk_buffer $name $line_master $inside $y [lindex [dict get $quarters $quarter] 0]]
  $pin connect $net
  set tile [lindex [regexp -all -inline {\d+} [[$pin getInst] getName]] end]
  dict set pair_quarters [expr {$tile / 2}] $quarter
}

# Taps of the sixteenths
set tap_nets {}
dict for {bin members} $sinks {
  lappend tap_nets {*}[ulsc_taps clktrunk_tap_$bin $members [dict get $nodes [list $levels $bin]]]
}

# PAIR STATIONS
# A listed station's taps hang on the quarter node that clocks its pair's tile pins, so that its
# hops to and from those tiles share the trunk down to that node and get its derate back. The
# branch starts with a buffer beside the node, where the trim adds delay, and a repeated wire
# runs along the middle to the station's height. The wire's last repeater drives the taps with
# no node buffer of its own, since a far station would otherwise be clocked after the other
# registers, and the trim can only add delay. The wire is repeated at half the trunk's span,
# which keeps more of its delay in cells and so follows the registers' delay buffers more closely
# at the fast corner, where wire delay shrinks less than cell delay.
set station_span 70.0
dict for {station members} $stations {
  lassign [split $station _] kind pair
  lassign [dict get $quarters [dict get $pair_quarters $pair]] node node_y
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 2]}]
  }
  set station_y [expr {$sum / [llength $members]}]
  set branch [ulsc_trunk_buffer clktrunk_station_$station $line_master $middle $node_y $node]
  set wire [ulsc_trunk_wire clktrunk_station_${station}_line "" $branch \
    [list [list $middle $node_y] [list $middle $station_y]] $station_span]
  lappend tap_nets {*}[ulsc_taps clktrunk_tap_$station $members $wire]
  puts [format "Clock trunk: station %s, %d registers at %.1f um, on the node of quarter %d at %.1f um" \
    $station [llength $members] $station_y [dict get $pair_quarters $pair] $node_y]
}
puts "Clock trunk: [dict size $nodes] nodes, [llength $tap_nets] register taps, [llength $tile_pins] tile pins"

# The tree builder builds below the taps and for ring_clk, and leaves the trunk as it is.
lappend tap_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
