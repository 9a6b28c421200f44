# SCAN SHIFT
set sdc_mode shift
# The tester holds the scan enable high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports test_mode]
source [file join [file dirname [info script]] ulsc_tile.sdc]
