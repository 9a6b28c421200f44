# SCAN FLOPS
# Synthesis maps every register to DFFHQN (DFFHQx4 has no scan twin and is kept out on make's
# command line). Each is replaced here by the SDFH of the same drive and threshold, under the
# same name, since scan_replace crashes on this platform. SDFH has the same QN output.
# SE goes to scan_en. SI takes the flop's own QN until the chains are stitched after global
# placement, so no scan input floats.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master] && ![string match SDF* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}

puts "Scan swap: [llength $flops] flops to SDFH, [llength $others] sequential cells left as they are"
foreach other $others {
  puts "  not swapped: $other"
}
