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
