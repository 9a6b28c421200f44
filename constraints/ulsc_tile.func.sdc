# FUNCTIONAL MODE
set sdc_mode func
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# The SRAMs take the functional path.
set_case_analysis 0 [get_ports mbist_mode]
source [file join [file dirname [info script]] ulsc_tile.sdc]
