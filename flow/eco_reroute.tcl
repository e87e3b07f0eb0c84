set ::clock_tree_built 1
source flow/platform.tcl
read_stage eco_placed.odb

# The ECO stage's legalized and filled layout, routed again in full from the
# global routing guides, after its router stopped on the changed nets.
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 605 "$cleared nets routed again from their guides"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set report [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
utl::info FLW 602 "$markers router markers after the ECO stage's routing"

write_db $out/eco.odb
