set ::clock_tree_built 1
source flow/platform.tcl
read_stage $::env(FINISH_FROM).odb

# views, written before extraction drops the router's patches
write_def $out/final.def
write_verilog $out/final.v
write_db $out/final.odb

# parasitics for each corner
set_cut_resistance
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup -corner slow > $reports/final_skew.txt
report_corner_slack final
