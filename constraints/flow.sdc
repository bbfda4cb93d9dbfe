set sample_period 888.9
set fabric_period 2000

# this variant leaves test_mode and scan_en free, so that the flow repairs hold on the shift paths and times the reset
# bypass that capture uses. the test ports are timed at the functional periods, which covers the slower test modes.
source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]
