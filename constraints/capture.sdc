set sample_period 10000
set fabric_period 10000

# capture: the flops take their functional inputs, and the sample reset bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]
