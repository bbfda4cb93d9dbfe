# clocks
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path slew, at every pin of both trees: sign-off holds register clock pins to 60 ps at the typical corner, and
# the slow corner's transitions are 1.46 times the typical's at equal load (the buffers' Liberty tables), so the tree
# is built to 85 ps at the slow corner, which binds at every corner (specification, section Clock and power)
set_max_transition -clock_path 85 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the sram views are typical-only, so the macros' own delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers, which is known once the tree is built
source /opt/signoff/sdc.tcl
set sample_reference [at_mean_arrival clk_sample]
set fabric_reference [at_mean_arrival clk_fabric]

# adc
set adc_inputs [get_ports {adc_data* adc_trig}]
set_input_delay {*}$sample_reference -max 580 $adc_inputs
set_input_delay {*}$sample_reference -min 0 $adc_inputs

# range fft
set fft_outputs [get_ports {out_i* out_q* out_valid out_marker}]
set_output_delay {*}$sample_reference -max 355 $fft_outputs
set_output_delay {*}$sample_reference -min 0 $fft_outputs

# ahb-lite slave
# rst_fabric_n is the bus reset, released by the system in step with clk_fabric, so it is timed as a bus input.
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready rst_fabric_n}]
set_input_delay {*}$fabric_reference -max 900 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_reference -max 900 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# crossings between clk_sample and clk_fabric
# the clocks are asynchronous, and every path between them ends on a two-flop synchronizer or is a held field that a
# synchronized request or acknowledge qualifies. each such path is bounded to the shorter period, so a field settles
# before the signal that qualifies it is used. hold between unrelated edges means nothing, so it is not checked.
set crossing_bound [expr {min($sample_period, $fabric_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
