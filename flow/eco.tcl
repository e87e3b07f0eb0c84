set ::clock_tree_built 1
source flow/platform.tcl

# Extraction rewrites the wires that it reads and drops the router's patches,
# after which the router found a million markers, so it runs in a process of
# its own.
set ::env(EXTRACT_STAGE) eco_clock
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/extract_eco_clock.log flow/extract.tcl \
  >@ stdout 2>@ stderr
read_stage eco_clock.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# parasitics of the routed layout after the clock round
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_clock.spef
}
report_corner_slack eco_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_clock_electrical.txt

# cells and positions before repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# The clock tree stays as it was routed. Run 18's ECO stage sized up three
# clock drivers over 52 ps, and the router laid their nets anew: one of them
# then read 370 ps of slew at the next buffer in sign-off, and the register
# tree under it arrived 180 ps later, which took setup from -114.2 to -154.7
# ps and hold from -41.5 to -59.4 ps against the routed layout.

# Repair on the extracted parasitics. The margins leave room for the nets
# that the router lays anew after it.
remove_fillers
global_route -start_incremental
# The flow's SDC holds test_mode at 0, as the function mode does, so that
# repair left its nets alone; sign-off still reads their slew, and run 19's
# final layout missed the limit only there (a test_mode buffer's four loads
# at the two reset synchronizers, 156 um apart, 377 ps at SS) and on one
# scan enable branch. Slew repair sees test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Slew repair judges a net by its own estimate of the wire. A net that it
# left alone keeps its extracted parasitics, and a load that still reads
# over the limit on them gets a buffer halfway between its driver and it: in
# the ECO stage on run 19's routed layout, a scan enable branch from a
# repeater at the header loop to a tracker's split clock gate 144 um away
# read 358 ps at SS before and after repair, and was the only pin left over
# the 320 ps limit.
report_check_types -max_slew -violators > $reports/eco_slew_left.txt
set left_over [dict create]
set file [open $reports/eco_slew_left.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::warn FLW 609 "slew report names $name, which is no pin"
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend left_over [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
}
close $file
set micron [$block getDbUnitsPerMicron]
set index 0
dict for {net_name pins} $left_over {
  set driver "NULL"
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 607 "slew over the limit on $net_name, which no cell drives, left as it is"
    continue
  }
  lassign [$driver getAvgXY] placed x y
  set load_x 0
  set load_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed px py
    incr load_x $px
    incr load_y $py
  }
  set x [expr {($x + double($load_x) / [llength $pins]) / 2 / $micron}]
  set y [expr {($y + double($load_y) / [llength $pins]) / 2 / $micron}]
  incr index
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net_name -load_pins $pins \
    -buffer_name eco_slew_repeater_$index -net_name eco_slew_net_$index -location [list $x $y]
}
utl::info FLW 608 "[dict size $left_over] nets over the slew limit on extracted parasitics after slew repair; $index halfway buffers"
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
  -sequence $::env(SETUP_REPAIR_MOVES)
# A hold margin of 20 ps here (run 21) left the one path that sign-off
# read under zero as it was, and added 5,201 hold buffers against 656 at 10
# ps, 10,304 nets to reroute against 1,541, and took setup at SS from +3.0
# to -2.3 ps; the ECO stage's last round (flow/eco_vt.tcl) mends such
# leftovers on the routed layout instead.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
join_fence header_loop

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that their nets keep the router's wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps a net's old wires unless they are removed, so every net on
# a new, resized or moved cell loses its wiring.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 601 "[dict size $touched] nets rerouted after repair"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# fill, then the router on the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router on the changed nets runs in a process of its own (route_eco in
# flow/platform.tcl), which writes eco.odb. If it cannot finish, every signal
# net of the legalized layout is routed again from its guides, as in run 19,
# whose in-process router stopped on a pin without an access point.
if {[catch {route_eco eco $reports/eco_drc.rpt} message]} {
  utl::warn FLW 604 "routing of the changed nets did not finish ($message); the layout is routed again from its guides"
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/eco_reroute.log flow/eco_reroute.tcl \
    >@ stdout 2>@ stderr
}
