set ::clock_tree_built 1
source flow/platform.tcl
read_stage $::env(ECO_ROUTE_IN)

# Detailed routing of an ECO's legalized layout, whose changed nets have no
# wires; started by route_eco in flow/platform.tcl.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set report [open $::env(ECO_ROUTE_DRC)]
set markers [regexp -all {violation type} [read $report]]
close $report
utl::info FLW 602 "$markers router markers after the ECO's routing"

write_db $::out/$::env(ECO_ROUTE_OUT)
