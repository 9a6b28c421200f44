# TIE CELLS
# The floorplan's tie repair left the tie that holds one of the message decoder's outputs low
# with 66 pins across the descriptor store in runs 57 and 58 (a net of 54 to 60 um, 86 fF at
# FF). A tie cell has no timing arc, so repair_design leaves its net
# alone, even with sign-off's FF parasitics and a 5% margin (run 57e's ECO), and the wire alone
# gave 328 ps of slew at FF against Liberty's 320 ps. Every load gets a tie of its own beside it.
set block [ord::get_db_block]
set tie_loads 0
set tie_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm [lrange $loads 1 end] {
    lassign [$iterm getAvgXY] found x y
    set tie [odb::dbInst_create $block $master tie_split_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block tie_split_net_$tie_index]
    $iterm disconnect
    $iterm connect $net
    [$tie getFirstOutput] connect $net
    incr tie_index
  }
  if {[llength $loads] > 1} {
    incr tie_loads
  }
}
puts "Split $tie_loads tie nets: $tie_index ties added"
