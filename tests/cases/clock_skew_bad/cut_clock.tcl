# A tile database whose clock port drives nothing, so that no register, gate or SRAM has a
# clock for scripts/clock_skew.tcl to measure.
read_db $::env(CLOCK_SKEW_SOURCE)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}
write_db $::env(CLOCK_SKEW_TARGET)
