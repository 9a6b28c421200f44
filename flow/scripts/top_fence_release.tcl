# FENCED CELLS RELEASED
# The fenced port and station cells and the west repeaters were held FIRM through global
# placement. They are the only standard cells so held (tie cells among them), and they go back to
# the flow here for resizing and legalization. The repeaters' held wires stay dont_touch.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Fenced cells released: $released"

# TIE CELLS AT THEIR LOADS
# One tie cell of the ingress port drove an input of each of the four ingress stations, over
# 446 um of wire, and repair leaves a constant net alone, so that wire reached 1,287 ps of slew at
# SS (run 32, global route). The load nearest to a tie cell keeps it, and every other load gets
# a tie cell of its own beside it.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] tie_x tie_y
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $iterm $x $y]
    }
    foreach load [lrange [lsort -integer -index 0 $loads] 1 end] {
      lassign $load distance iterm x y
      set tie [odb::dbInst_create $block $master tie_split_$split]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block tie_split_${split}_out]
      $iterm disconnect
      $iterm connect $net
      [$tie findITerm [[$output getMTerm] getName]] connect $net
      incr split
    }
  }
}
puts "Tie cells added at their loads: $split"

# SLEW LIMIT AT THE TILES
# The tile's view has no slew limit on its pins, so repair did not see the wires into the tiles,
# and 311 tile and station pins were over the cells' Liberty limit of 320 ps at SS after placement
# (run 32). The design gets that limit, which sign-off holds every pin to.
set_max_transition 320 [current_design]
