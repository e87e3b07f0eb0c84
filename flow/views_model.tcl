set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212
set out $::env(FLOW_OUT)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)

# One corner per session, with that corner's libraries only: with several
# corners loaded, write_timing_model gives every model the slow delays.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef

set ::clock_tree_built 1
read_sdc $views/${top}_model.sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
