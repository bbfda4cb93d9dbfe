set sample_period 10000
set fabric_period 10000

# every flop takes its scan input while scan_en is high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]
