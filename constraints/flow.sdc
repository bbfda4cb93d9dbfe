set sample_period 888.9
set fabric_period 2000

# this variant leaves test_mode and scan_en free, so that the flow repairs hold on the shift paths and times the reset
# bypass that capture uses. the test ports are timed at the functional periods, which covers the slower test modes.
source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]

# scan_en switches only in the shift and capture modes, whose clocks run at 10 ns, and every sign-off mode holds it
# constant, so its paths here get the cycles of the test period
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
