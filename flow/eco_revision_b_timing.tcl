set ::clock_tree_built 1
source flow/platform.tcl
read_stage eco_revision_b.odb

# timing of the new paths and of the header loop on the extracted wires
set_cut_resistance
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/eco_revision_b.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_revision_b.spef
}
set timing $reports/eco_revision_b_timing.txt
report_checks -path_delay max -corner slow -to {regs.fill_enable$_SDFFE_PN0P_/D} -format full_clock_expanded > $timing
report_checks -path_delay min -corner fast -to {regs.fill_enable$_SDFFE_PN0P_/D} >> $timing
report_checks -path_delay max -corner slow -through header_loop.fill_enable_buffer/Y -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -through header_loop.fill_enable_buffer/Y >> $timing
report_checks -path_delay max -corner slow -through regs.read_bit8_merge/Y -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -through regs.read_bit8_merge/Y >> $timing
report_checks -path_delay max -corner slow -from [get_cells header_loop.offset*] -to [get_cells header_loop.offset*] \
  -format full_clock_expanded >> $timing
report_checks -path_delay max -corner slow -to [get_cells header_loop.offset*] >> $timing
report_corner_slack eco_revision_b
