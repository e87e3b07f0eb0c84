set ::clock_tree_built 1
source flow/platform.tcl
read_stage cts.odb

# layer capacitance for the estimate
set rc_settings [open $::env(KIT)/setRC.tcl]
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(ROUTE_CAP_SCALE)}]
  }
}
close $rc_settings

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# global routing, with repair on its parasitics
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_PERCENT) -skip_last_gasp \
  -sequence $::env(GROUTE_REPAIR_MOVES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
join_fence header_loop
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Legalization and the incremental router move and reroute nets whose paths
# setup repair has already passed, so setup is repaired once more on the
# routes that detailed routing follows.
estimate_parasitics -global_routing
report_corner_slack global_route_repaired
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_PERCENT) -skip_last_gasp \
  -sequence $::env(GROUTE_REPAIR_MOVES)
join_fence header_loop
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack global_routed
write_db $out/global_routed.odb
