# MEMORY BIST
set sdc_mode mbist
# The SRAMs take the BIST path for the whole test, selected by a static pin.
set_case_analysis 1 [get_ports mbist_mode]
# Scan shift is off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
source [file join [file dirname [info script]] ulsc_top.sdc]
