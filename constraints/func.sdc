set sample_period 888.9
set fabric_period 2000

# functional operation holds both test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

# sample reset
# rst_sample_n is asynchronous and reaches only the first stages of two synchronizers, one in each domain. its paths
# are bounded to one sample period, and hold has no meaning for them.
set_max_delay -ignore_clock_latency $sample_period -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]

# scan ports
# with scan_en low every scan flop takes its functional input, so what scan_in brings is never captured, and the chip
# ignores scan_out. the timer still sees the scan inputs of the flops, so both ports are cut here and timed in shift
# and capture.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
