# paths
set design dcr
set build_dir build/$design
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_128x64.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set macro_libs [list \
  $lib_dir/fakeram7_128x64.lib \
  $lib_dir/fakeram7_256x32.lib]
set cell_lib_groups {
  AO 211120 gz
  INVBUF 220122 gz
  OA 211120 gz
  SIMPLE 211120 gz
  SEQ 220123 lib
}
set slow_corner SS
set vt_flavors {LVT RVT SLVT}

# timing
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set clock_wire_layer M5
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set max_slvt_fraction 0.32

# synthesis
set synth_vt LVT
set synth_period_ps 888.9
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_width 4
set flop_cell DFFHQNx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# scan
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_chains_per_clock {clk_sample 15 clk_fabric 1}

# floorplan
set core_width 222.8
set core_height 139.3
set core_margin 1.08
set site asap7sc7p5t
set macro_pin_tracks {M4 0.012}
set target_utilization 0.52
set aspect_ratio 1.6
set hold_buffer_allowance 570.0
set bank_master fakeram7_128x64
set table_master fakeram7_256x32
set coef_bank_pattern *coef*
set macro_channel 14.04
set macro_row_halo {1.08 1.08}
set register_port_frontage 14.0
set hold_buffer_cell BUFx2_ASAP7_75t_L
set hold_buffers_per_pin 5
set hold_buffer_fill 0.7
set chirp_unit chirp
set chirp_density_ratio 0.6
set chirp_margin 2.0
set port_group_gap 1.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set supply_nets {VDD VSS}
set rail_width 0.018
set straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 4.856 10.8 2.7
  M8 1.6 1.1 5.4 1.0
  M9 1.6 1.1 5.4 1.0
}
set supply_pin_layer M9
set via_cut_pitch {M6 M7 0.078 M8 M9 0.114}
set macro_grid_halo 1.08

# placement
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* SDFHx4* ICGx*DC*}
set repair_timing_at_placement 1

# corners
set repair_corners {slow SS fast FF}
set report_corners {slow SS typical TT fast FF}
set timing_modes {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_entry_buffer BUFx12f_ASAP7_75t_L
set macro_gate_cell ICGx5_ASAP7_75t_L
set macro_feed_buffer BUFx8_ASAP7_75t_L
set gate_enable_flops {idle_gate run_delayed_reg read_gate read_due_reg}
set clock_ports {clk_sample clk_fabric}
set clock_gate_cells ICGx*
# a gate with more registers than a cluster drives the tree's first buffers, and with fewer the registers themselves
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_repeater_spacing 60.0
set clock_balance_passes 8
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 30.0
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_layers M5-M6
set clock_trunk_rule {M5:M6 *2}
set clock_trunk_name clock_trunk
set port_skew_fraction 0.05
set setup_margin 5
set hold_margin 10
set hold_buffer_limit 30
# recovery over every path with slack had not finished after 27 minutes at the tree stage
set recover_power_percent 0
set recover_power_margin 20
set macro_clock_pin clk
set port_register_ports {adc_* out_* h* rst_fabric_n}
# units by clocked registers, and the pairs that exchange data, for the skew between them
set clock_units {
  capture adc_capture chirp chirp lo lane*.lo mixer lane*.mixer delay_line delay_line filter fir_mac output output_stage
}
set clock_unit_pairs {
  capture chirp capture mixer chirp lo lo mixer mixer delay_line delay_line filter filter output
}

# global route
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 50
set antenna_iterations 5

# detail route
set route_iterations 64
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# final
set eco_rounds 2
# cells keeping this much setup slack are swapped, and swaps on paths left under the margins taken back. on the first
# power run's database (93.84 mW): 300 ps gave 92.99 mW, 100 ps 91.99, 60 ps 91.29 and 30 ps 91.12 (78,285 swapped,
# 29,131 taken back, 400 s)
set vt_recover_slack 30
# then at most this many cells of each flavor but flops, SLVT and then LVT, are tried one at a time, most slack
# first. on the fifth power run's final database (90.68 mW after the first pass), 10,000 a flavor kept 9,725 of
# 12,719 (1,515 s): 89.94 mW. this limit tries them all, for about 40 minutes more
set vt_greedy_limit 30000
set extraction_rules $platform_dir/rcx_patterns.rules
set stream_technology $platform_dir/KLayout/asap7.lyt
set cell_streams [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set stream_black_boxes {fakeram7_.*}
