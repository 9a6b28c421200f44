# The floorplan generator's numbers for this design, as a Tcl dict.
proc ulsc_plan {} {
  return [exec $::env(PYTHON_EXE) $::env(ULSC_ROOT)/flow/floorplan/floorplan.py $::env(DESIGN_NAME) tcl]
}

proc ulsc_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
