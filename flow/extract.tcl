set ::clock_tree_built 1
source flow/platform.tcl
read_stage routed.odb

set_cut_resistance
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/routed.spef
