# LEF OBSTRUCTION FILTER
# write_abstract_lef states every layer that the block's cells draw, implant layers among them, and
# shapes beyond the outline. A block's view keeps only routing and cut layers inside the outline.
# Reads RAW, writes FILTERED, deletes RAW and returns {layer or "outside" -> count} of what it left
# out. Any line of the obstructions that it cannot read stops it.
proc ulsc_lef_filter {raw filtered block} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set kept_types {ROUTING CUT}
  set outline [list 0.0 0.0 [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]]
  set stream [open $raw]
  set lines [split [read $stream] "\n"]
  close $stream
  set written {}
  set in_obs 0
  set layer_line ""
  set layer_rects {}
  set dropped [dict create]
  foreach line $lines {
    if {!$in_obs} {
      lappend written $line
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      }
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      if {$layer_line ne "" && [llength $layer_rects] > 0} {
        lappend written $layer_line {*}$layer_rects
      }
      set layer_rects {}
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "the written LEF names layer $name, which the technology lacks"
      }
      if {[$layer getType] in $kept_types} {
        set layer_line $line
      } else {
        set layer_line ""
        dict incr dropped $name
      }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$layer_line ne ""} {
        lassign $outline left bottom right top
        if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
          lappend layer_rects $line
        } else {
          dict incr dropped outside
        }
      }
    } elseif {[regexp {^\s*END\s*$} $line]} {
      if {$layer_line ne "" && [llength $layer_rects] > 0} {
        lappend written $layer_line {*}$layer_rects
      }
      set layer_line ""
      set layer_rects {}
      lappend written $line
      set in_obs 0
    } else {
      error "unparsed line in the written LEF's obstructions: $line"
    }
  }
  if {$in_obs} {
    error "the written LEF's obstructions have no END"
  }
  set stream [open $filtered w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  file delete $raw
  return $dropped
}
