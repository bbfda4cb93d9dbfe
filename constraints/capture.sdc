set sample_period 10000
set fabric_period 10000

# capture: the flops take their functional inputs, and the sample reset bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that this mode also times its switch between shift and capture at the test period, on both
# edges, from its input budget (test controls) to the scan enable of every scan flop, the test enable of every clock
# gate and the memories' held-open registers. the scan inputs' paths, which shift times, are timed here as well.

source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]
