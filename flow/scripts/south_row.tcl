# SOUTH ROW
# The rows fill the whole outline. The rail along the die's south edge would get no via stack
# from the grid, since the stack would stand out of the die, and the cells of that row would
# have no supply. The row is removed before the taps and the grid (macro placement hook).
set block [ord::get_db_block]
set south [[$block getDieArea] yMin]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $south} {
    odb::dbRow_destroy $row
  }
}
