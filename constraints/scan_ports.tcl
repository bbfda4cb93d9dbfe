# the tester's share of the period at the test ports, a planning figure until the chip's test access is designed
set tester_share 0.4

# scan chains
# chains 0 to 14 hold clk_sample flops and chain 15 the clk_fabric flops
set sample_chain_inputs {}
set sample_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend sample_chain_inputs "scan_in\[$chain\]"
  lappend sample_chain_outputs "scan_out\[$chain\]"
}
set sample_chain_inputs [get_ports $sample_chain_inputs]
set sample_chain_outputs [get_ports $sample_chain_outputs]
set_input_delay {*}$sample_reference -max [expr {$tester_share * $sample_period}] $sample_chain_inputs
set_input_delay {*}$sample_reference -min 0 $sample_chain_inputs
set_output_delay {*}$sample_reference -max [expr {$tester_share * $sample_period}] $sample_chain_outputs
set_output_delay {*}$sample_reference -min 0 $sample_chain_outputs

set fabric_chain_input [get_ports {scan_in[15]}]
set fabric_chain_output [get_ports {scan_out[15]}]
set_input_delay {*}$fabric_reference -max [expr {$tester_share * $fabric_period}] $fabric_chain_input
set_input_delay {*}$fabric_reference -min 0 $fabric_chain_input
set_output_delay {*}$fabric_reference -max [expr {$tester_share * $fabric_period}] $fabric_chain_output
set_output_delay {*}$fabric_reference -min 0 $fabric_chain_output
