yosys -import
source flow/settings.tcl
source flow/liberty.tcl
file mkdir $report_dir

set libs [liberty_files $slow_corner $synth_vt]
set cell_libs [lrange $libs 0 end-[llength $macro_libs]]
set seq_lib [lsearch -inline $cell_libs *_SEQ_*]
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# rtl
set rtl_files $::env(RTL_FILES)
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  --blackboxed-module dcr_clock_gate {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# units keep their own module so that cell names carry the unit
set units [tee -q -s result.string select -list-mod $design %M A:blackbox %d]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne ""} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# generic synthesis, adders as parallel prefix
synth -top $design -flatten -booth -noabc -extra-map $adder_map
chformal -remove
delete t:\$print

# clock gates
techmap -map flow/clock_gate_map.v
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_width

# register names survive into the netlist for the equivalence check
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*FF*
opt_clean

# flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

# only scan-capable flops, no latch outside a clock gate
tee -o $report_dir/synth_check.txt check -assert -mapped
select -assert-none t:DFF* t:SDF* t:DHL* t:DLL* t:ICG* %u %u %u %u t:$flop_cell %d t:$clock_gate_cell %d

# reports and netlist
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
