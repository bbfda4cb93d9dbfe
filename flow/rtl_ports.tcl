yosys -import
source flow/settings.tcl

foreach lib $macro_libs {
  read_liberty -lib $lib
}
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
tee -q -o $::env(RTL_PORTS) portlist $design
