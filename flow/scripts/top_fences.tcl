source $::env(ULSC_SCRIPTS)/plan.tcl

# PORT AND STATION FENCES
# Each hop between a port and a pair station runs from register to register within a cycle, and
# a buffered wire of the spine costs 0.7 to 0.9 ps/um at this stage, so the whole spine cannot be
# crossed in one hop. The ports and stations are therefore fenced where the hops come out even:
#   - the egress port logic at the south end of the spine, beside the egress pins
#   - the ingress and control port logic at the north end, beside their pins
#   - each pair's egress station between the pair's dout pins and the egress port, 40% of the
#     way from the pins, since the tile's own clock-to-output and setup at those pins leave the
#     tile side the shorter wire
#   - each pair's ingress and control stations halfway between the pair's din pins and the
#     north ports, where the two sides have about equal logic
# Without the fences the placer leaves the stations next to their pairs, so the far pairs' hops
# reach across the whole spine, and it pulls port registers along the spine toward their
# sources.
#
# A fence spans the spine's rows and is as tall as its members need at 80% of the placement
# density, which leaves the placer its allowance for pin density. Buffers join no fence: those
# from synthesis repeat a signal on its way elsewhere (a station's bus to both tiles of its pair
# is buffered in the parent module), and the flow replaces them. Global placement counts every
# placement blockage of the die as blocked area inside each fence, so with the soft blockages of
# the channels (about 15,000 um2) no fence has room left. The fenced cells are therefore placed
# first, in a global placement of their own with those blockages lifted, and then held FIRM with
# the fences removed while the flow's global placement places the rest around them. The release
# script frees them before the first resizing.
set plan [ulsc_plan]
set block [ord::get_db_block]
set fill [expr {0.8 * $::env(PLACE_DENSITY)}]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
set core_lower [expr {[$core yMin] / 1000.0}]
set core_upper [expr {[$core yMax] / 1000.0}]

# The spine's rows, between the tile halos: the narrowest rows across the middle of the spine
lassign [dict get $plan spine] spine_west spine_east
set middle [expr {($spine_west + $spine_east) / 2.0}]
set fence_west 0.0
set fence_east [dict get $plan width]
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / 1000.0}]
  set east [expr {[$box xMax] / 1000.0}]
  if {$west < $middle && $east > $middle && $east - $west < $fence_east - $fence_west} {
    set fence_west $west
    set fence_east $east
  }
}

# Tile pins of each pair, by query
proc ulsc_pin_height {pair pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ulsc_tile"} continue
    if {[lindex [regexp -all -inline {\d+} [$inst getName]] end] != 2 * $pair} continue
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  utl::error FLW 913 "No tile of pair $pair"
}

proc ulsc_members {includes excludes} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    set plain [string map {\\ {}} [$inst getName]]
    set match 0
    foreach pattern $includes {
      if {[regexp $pattern $plain]} {
        set match 1
      }
    }
    foreach pattern $excludes {
      if {[regexp $pattern $plain]} {
        set match 0
      }
    }
    if {$match} {
      lappend members $inst
    }
  }
  return $members
}

# A fence of the given members, against the south or north edge or centred on a height.
# Returns its lower and upper edge.
proc ulsc_fence {name place members} {
  upvar block block fill fill fence_west fence_west fence_east fence_east row_height row_height \
    core_lower core_lower core_upper core_upper fences fences
  if {[llength $members] == 0} {
    utl::error FLW 911 "Fence $name has no member"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  set rows [expr {int(ceil($area / $fill / ($fence_east - $fence_west) / $row_height))}]
  set height [expr {$rows * $row_height}]
  if {$place eq "south"} {
    set lower $core_lower
  } elseif {$place eq "north"} {
    set lower [expr {$core_upper - $height}]
  } else {
    set lower [expr {$core_lower + $row_height * round(($place - $height / 2.0 - $core_lower) / $row_height)}]
  }
  set upper [expr {$lower + $height}]
  dict for {other span} $fences {
    lassign $span other_lower other_upper
    if {$lower < $other_upper && $upper > $other_lower} {
      utl::error FLW 914 "Fence $name overlaps fence $other"
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ulsc_dbu $fence_west] [ulsc_dbu $lower] [ulsc_dbu $fence_east] [ulsc_dbu $upper]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  dict set fences $name [list $lower $upper]
  puts [format "Fence %s: %d cells, %.1f um2, y %.2f to %.2f um" $name [llength $members] $area $lower $upper]
  return [list $lower $upper]
}

# PORTS
set fences {}
set egress [ulsc_fence egress_port south \
  [ulsc_members {{^u_egress_merge/}} {{^u_egress_merge/gen_pair\[\d\]\.u_station/}}]]
set ingress [ulsc_fence ingress_port north \
  [ulsc_members {{^u_ingress_port/} {^u_ingress_dist/} {^u_ctl_parser/}} \
    {{^u_ingress_dist/gen_pair\[\d\]\.u_station/} {^u_ctl_parser/gen_pair\[\d\]\.u_station/}}]]
set egress_port [expr {([lindex $egress 0] + [lindex $egress 1]) / 2.0}]
set ingress_port [expr {([lindex $ingress 0] + [lindex $ingress 1]) / 2.0}]

# STATIONS
for {set pair 0} {$pair < 4} {incr pair} {
  set pins [ulsc_pin_height $pair dout_valid]
  ulsc_fence egress_station_$pair [expr {$pins + 0.4 * ($egress_port - $pins)}] \
    [ulsc_members [list "^u_egress_merge/gen_pair\\\[$pair\\\]\\.u_station/"] {}]
  ulsc_fence ingress_station_$pair [expr {([ulsc_pin_height $pair din_valid] + $ingress_port) / 2.0}] \
    [ulsc_members [list "^u_ingress_dist/gen_pair\\\[$pair\\\]\\.u_station/" \
      "^u_ctl_parser/gen_pair\\\[$pair\\\]\\.u_station/"] {}]
}

# FENCED CELLS FIRST
set lifted {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend lifted $blockage [$blockage getMaxDensity]
    $blockage setMaxDensity 100
  }
}
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach {blockage density} $lifted {
  $blockage setMaxDensity $density
}

foreach name [dict keys $fences] {
  set group [$block findGroup $name]
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
    $inst setPlacementStatus FIRM
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# PAIR RESET REGISTERS AT THEIR TILES
# Each pair's reset register in the reset distribution drives the rst_n pins of its two tiles,
# where the tile's view asks 266 ps of setup at SS, since its reset reaches 2,168 registers
# (design review R16). Left to the placer, the registers stand beside the reset synchronizer that
# feeds them: in run 34 pair 3's stood 314 um north of its tiles' pins and missed the one-period
# bound by 54 ps at sign-off. Each is placed in the spine's middle at its pair's rst_n pins and
# held FIRM with the fenced cells, so that the long wire lies on its data input from the core
# reset, which has a whole cycle and no tile setup.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 1000.0}]
set placed_resets 0
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_reset_dist/pair_rst_n\[(\d)\]} $plain -> pair]} continue
  set y [expr {$core_lower + $row_height * round(([ulsc_pin_height $pair rst_n] - $core_lower) / $row_height)}]
  set x [expr {$site_width * round($middle / $site_width)}]
  $inst setLocation [ulsc_dbu $x] [ulsc_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed_resets
  puts [format "Pair reset register %s at (%.2f, %.2f) um" $plain $x $y]
}
if {$placed_resets != 4} {
  utl::error FLW 915 "Found $placed_resets pair reset registers, expected 4"
}
