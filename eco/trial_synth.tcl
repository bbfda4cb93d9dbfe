yosys -import
source flow/settings.tcl
source flow/liberty.tcl

set unit $::env(UNIT)
set rtl_dir $::env(RTL_DIR)
set out_file $::env(OUT_FILE)

set libs [liberty_files $slow_corner $synth_vt]
set cell_libs [lrange $libs 0 end-[llength $macro_libs]]
set seq_lib [lsearch -inline $cell_libs *_SEQ_*]
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# the unit alone, mapped as the flow maps the whole block
set unit_file [expr {[info exists ::env(UNIT_FILE)] ? $::env(UNIT_FILE) : "$rtl_dir/$unit.sv"}]
read_slang --top $unit --ignore-assertions --blackboxed-module dcr_clock_gate \
  $rtl_dir/dcr_pkg.sv $rtl_dir/dcr_clock_gate.sv $unit_file
setattr -unset init
hierarchy -check -top $unit
synth -top $unit -flatten -booth -noabc -extra-map $adder_map
chformal -remove
techmap -map flow/clock_gate_map.v
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -D $synth_period_ps
opt_clean -purge
tee -o $out_file stat {*}$liberty_args
write_verilog -noattr -noexpr [file rootname $out_file].v
