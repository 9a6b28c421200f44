source $::env(ULSC_SCRIPTS)/plan.tcl

# M6 RESERVATION
# Every third M6 track, counted from the top's origin, carries the top's buses over the tile.
# The tile's own M6 grid holds only the other two tracks of each group, so neither the router
# nor the power grid can use the reserved ones. Outline and origin sit on three pitches.
set m6 [dict get [ulsc_plan] m6]
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
set columns [$grid getGridPatternX 0]
odb::dbTrackGrid_destroy $grid

set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX {*}$columns
set pitch [ulsc_dbu [dict get $m6 pitch]]
set group [expr {$pitch * [dict get $m6 every]}]
set height [[$block getDieArea] dy]
for {set track 1} {$track < [dict get $m6 every]} {incr track} {
  set origin [expr {[ulsc_dbu [dict get $m6 offset]] + $track * $pitch}]
  $grid addGridPatternY $origin [expr {($height - $origin) / $group + 1}] $group
}
