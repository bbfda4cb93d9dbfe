set sample_period 888.9
set fabric_period 2000

# this variant leaves test_mode and scan_en free, so that the flow repairs hold on the shift paths and times the reset
# bypass that capture uses. the test ports are timed at the functional periods.
source [file join [file dirname [info script]] clocks_and_ports.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] test_controls.tcl]

# the test ports switch only in the shift and capture modes, whose clocks run at 10 ns, and sign-off times them there
# at the test period with the tester's 40% budget: scan_in and scan_out in both, test_mode in shift, scan_en in
# capture, and rst_sample_n through the capture bypass. so their paths here get the cycles of the test period for
# setup, with hold still checked on the launching edge. this variant only steers repair, and its setup bound on these
# paths is looser than sign-off's: the test period rounded up to whole sample periods (10,667 ps) after 40% of a sample
# period (356 ps), against 6,000 ps after 4,000 there. rst_sample_n's path to the synchronizers, the only one that
# func uses, is a single wire to a first stage, far inside the functional bound.
set test_period_cycles [expr {int(ceil(10000.0 / $sample_period))}]
set tester_paths [get_ports {scan_en test_mode rst_sample_n scan_in*}]
set_multicycle_path -setup $test_period_cycles -from $tester_paths
set_multicycle_path -hold [expr {$test_period_cycles - 1}] -from $tester_paths
set_multicycle_path -setup $test_period_cycles -to [get_ports scan_out*]
set_multicycle_path -hold [expr {$test_period_cycles - 1}] -to [get_ports scan_out*]
# the crossing bound between the two clocks would otherwise hold scan_en's paths into the clk_fabric chain and its
# clock gate to one sample period measured from the sample clock's mean arrival, so they get the test period too
set_max_delay -ignore_clock_latency [expr {$test_period_cycles * $sample_period}] -from $tester_paths \
  -to [get_clocks clk_fabric]
