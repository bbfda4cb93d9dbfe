# test controls and sample reset
# the tester drives these in step with clk_sample. with test_mode high the reset reaches the sample flops directly, and
# scan_en also reaches the clk_fabric chain and clock gates, where the bound between the two clocks applies.
set tester_inputs [get_ports {rst_sample_n test_mode scan_en}]
set_input_delay {*}$sample_reference -max [expr {$tester_share * $sample_period}] $tester_inputs
set_input_delay {*}$sample_reference -min 0 $tester_inputs
