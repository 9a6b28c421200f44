source $::env(ULSC_SCRIPTS)/top_openings.tcl
source $::env(ULSC_SCRIPTS)/top_fences.tcl
