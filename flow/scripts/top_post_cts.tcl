source $::env(ULSC_SCRIPTS)/top_clock_attach.tcl
source $::env(ULSC_SCRIPTS)/post_cts.tcl
