source flow/common.tcl

set source_db $::env(NETLIST_DB)
set netlist $::env(NETLIST)
read_db $source_db
write_verilog $netlist
puts "netlist $netlist from $source_db"
