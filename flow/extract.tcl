set ::clock_tree_built 1
source flow/platform.tcl
# the routed layout, or the stage that EXTRACT_STAGE names
if {![info exists ::env(EXTRACT_STAGE)]} {
  set ::env(EXTRACT_STAGE) routed
}
read_stage $::env(EXTRACT_STAGE).odb

set_cut_resistance
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/$::env(EXTRACT_STAGE).spef
