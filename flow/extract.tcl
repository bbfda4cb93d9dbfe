source flow/common.tcl

# a session of its own, since extraction drops the router's patches from the database that it reads
open_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
