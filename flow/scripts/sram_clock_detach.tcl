# SRAM CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own and clock it well ahead of
# its registers. The SRAMs' clock pins come off the clock net here and go back onto the
# register tree's leaf nets after it is built.
set ::ulsc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::ulsc_sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Detached [llength $::ulsc_sram_clocks] SRAM clock pins"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree builder then inserts deep
# chains of large buffers. The tree's wires are taken as M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
