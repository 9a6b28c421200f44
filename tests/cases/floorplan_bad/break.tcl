# A placed tile with three floorplan faults for check_floorplan to find:
# - a data macro of the west column placed R0, so that its pins face the die edge
# - din_valid moved to the west edge
# - an M6 supply strap laid on a reserved track
set source $::env(FLOORPLAN_SOURCE)
set target $::env(FLOORPLAN_TARGET)
read_db $source
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

set dbu [$block getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm din_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set low [$box yMin]
set high [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $low [expr {round(0.096 * $dbu)}] $high

set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set centre [expr {round((0.016 + 0.192 * 100) * $dbu)}]
set half [expr {round(0.016 * $dbu)}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] 0 [expr {$centre - $half}] \
  [expr {round(10 * $dbu)}] [expr {$centre + $half}] STRIPE

write_db $target
