source $::env(ULSC_SCRIPTS)/sram_clock_detach.tcl

# TILE CLOCK PINS
# The tree builder put the eight tiles on a macro tree of their own, five buffers deep, and the
# spine's registers on a register tree twelve deep, and inserted no delay to balance them, so the
# spine's registers were clocked about 300 ps after the tiles' own registers. The tiles' clock
# pins come off the clock net here, the tree is built for the spine's registers alone, and each
# pin is hung on that tree by top_clock_attach.tcl at the arrival that lines its registers up.
set ::ulsc_tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ulsc_tile"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::ulsc_tile_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Detached [llength $::ulsc_tile_clocks] tile clock pins"
