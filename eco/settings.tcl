# paths
set base_dir build/$design
set build_dir build/${design}_eco
set report_dir $build_dir/reports
set base_database $base_dir/final.odb
set base_spef $base_dir/final.spef
set base_synthesis $base_dir/1_synth.v
set eco_synthesis $build_dir/1_synth.v

# patch
set eco_inverter {INVx1_ASAP7_75t_L A Y}
set eco_combiners {AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L}
set eco_combiner_pins {A B Y}
set eco_inserted_outputs {scan_out*}
set eco_resynthesis_ps 450
# new cells aim this far (x, y um) inside the chirp region, so that legalization keeps them in it
set eco_region_inset {1.6 0.54}

# repair
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_hold_buffers_per_pin 3
