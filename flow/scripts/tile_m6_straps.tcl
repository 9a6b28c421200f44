source $::env(ULSC_SCRIPTS)/plan.tcl

# M6 STRAPS AND SUPPLY PINS
# An M6 strap is one track wide, since a wider one would cover or crowd a reserved track. Each
# group of three tracks holds VDD on its first free track and VSS on its second, every fourth
# group, since the tile takes its current only where the top's M7 straps land on these. pdngen
# cannot drop a cut on so narrow a strap (the cut's M5 enclosure leaves the crossing), so the
# straps, their VIA56 cuts onto the M5 straps and the supply pins are drawn here, after the
# flow's pdngen.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [dict get [ulsc_plan] m6]
set pitch [ulsc_dbu [dict get $m6 pitch]]
set strap_pitch [expr {4 * $pitch * [dict get $m6 every]}]
set half [ulsc_dbu 0.016]
set die [$block getDieArea]
set layer [$tech findLayer M6]
set via [$tech findVia VIA56]
set cuts 0
set skipped 0
foreach {name track} {VDD 1 VSS 2} {
  set net [$block findNet $name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $term]
  $pin setPlacementStatus FIRM
  set wire [odb::dbSWire_create $net ROUTED]
  # A strap that crosses no M5 strap (beyond the ends of the M5 straps at the south and north
  # edges) is left out: it would carry no current, and the drop analysis, which starts from one
  # supply pin, reads the whole net as cut off when that pin is such a strap.
  for {set y [expr {[ulsc_dbu [dict get $m6 offset]] + $track * $pitch}]} {$y + $half <= [$die yMax]} {incr y $strap_pitch} {
    set crossings {}
    foreach column $columns {
      lassign $column x low high
      if {$y - 2 * $half >= $low && $y + 2 * $half <= $high} {
        lappend crossings $x
      }
    }
    if {[llength $crossings] == 0} {
      incr skipped
      continue
    }
    odb::dbSBox_create $wire $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
    odb::dbBox_create $pin $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    foreach x $crossings {
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr cuts
    }
  }
}
puts "M6 straps: $cuts cuts to M5, $skipped straps without a crossing left out"
