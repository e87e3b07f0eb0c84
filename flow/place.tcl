source flow/platform.tcl
source flow/scan.tcl
source flow/spares.tcl
read_stage pdn.odb

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]

# A buffer at every port. The test mode pin is held constant, which
# buffer_ports skips, so it gets its own.
buffer_ports
insert_buffer -buffer_cell $::env(FANOUT_BUFFER) -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# The global placer counts every placement blockage into the fence's own
# area, where the utilization then turns negative and placement diverges. For
# global placement the channel blockages are replaced by fixed decap cells,
# which it counts where they stand.
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
set placeholder [$db findMaster $::env(CHANNEL_PLACEHOLDER)]
set placeholder_width [$placeholder getWidth]
set placeholders {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} {
      continue
    }
    set start [expr {max($left, [$row_box xMin])}]
    set x [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    while {$x + $placeholder_width <= min($right, [$row_box xMax])} {
      set inst [odb::dbInst_create $block $placeholder "channel_placeholder_[llength $placeholders]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend placeholders $inst
      incr x $placeholder_width
    }
  }
}

# Global placement follows functional timing, with the scan enable held low.
# Its resizing stays virtual, because the resizer buffers a high-fanout net
# as a long chain, and those nets get buffer trees below.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
unset_case_analysis [get_ports scan_en]

foreach inst $placeholders {
  odb::dbInst_destroy $inst
}
foreach channel $channels {
  [odb::dbBlockage_create $block {*}$channel] setSoft
}

# scan chains by location, then the nets that they leave to the tie cells
stitch_scan_chains
foreach {tie pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout $library/$tie/$pin
}
buffer_scan_ports $::env(PORT_BUFFER)
write_db $out/place_global.odb

# buffer trees on high-fanout nets
proc buffer_fanout_tree {net_name} {
  set cluster_size $::env(FANOUT_CLUSTER)
  set level 0
  while {1} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
      lappend loads [list $pin $x $y]
    }
    set count [llength $loads]
    if {$count <= $cluster_size} {
      break
    }
    incr level
    set strips [expr {max(1, round(sqrt(double($count) / $cluster_size)))}]
    set per_strip [expr {($count + $strips - 1) / $strips}]
    set loads [lsort -integer -index 2 $loads]
    for {set first 0} {$first < $count} {incr first $per_strip} {
      set strip [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_strip - 1}]]]
      for {set start 0} {$start < [llength $strip]} {incr start $cluster_size} {
        set cluster [lrange $strip $start [expr {$start + $cluster_size - 1}]]
        if {[llength $cluster] < 2} {
          continue
        }
        set pins {}
        set x 0
        set y 0
        foreach load $cluster {
          lassign $load pin load_x load_y
          lappend pins $pin
          incr x $load_x
          incr y $load_y
        }
        set scale [expr {[llength $cluster] * double([[ord::get_db_block] getDbUnitsPerMicron])}]
        insert_buffer -buffer_cell $::env(FANOUT_BUFFER) -net $net_name -load_pins $pins \
          -buffer_name ${net_name}_tree${level}_ -net_name ${net_name}_branch${level}_ \
          -location [list [expr {$x / $scale}] [expr {$y / $scale}]]
      }
    }
  }
}

estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set clock 1
    }
  }
  if {$loads > $::env(FANOUT_TREE_MIN) && !$clock} {
    utl::info FLW 302 "buffer tree for [$net getName], $loads loads"
    buffer_fanout_tree [$net getName]
  }
}

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
join_fence header_loop

# The buffer trees stand at their clusters' centres until they are legalized.
# Setup repair runs on legal positions, since on the stacked buffers it
# reported -19 ps for a design that read -515 ps once legalized. The slow
# corner sets the worst slack, so no corner needs naming.
detailed_placement
estimate_parasitics -placement

# A gate's clock pin is reached well before its registers once the tree is
# built, since its gated tree lies below it: 120 to 150 ps on release 1.3's
# layout. Setup repair times each enable against a clock that much earlier
# (GATE_CLOCK_EARLY), but the memory gates', which stand at the leaves. An
# ideal latency on a gate's pin reaches its registers too, so theirs is set
# back to zero: without that the grade's second placement read hold at
# -154 ps on paths from gated registers.
if {$::env(GATE_CLOCK_EARLY) > 0} {
  set gate_clocks {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
    if {![string match *memory.clock_gate* [get_full_name $pin]]} {
      lappend gate_clocks $pin
    }
  }
  set_clock_latency -$::env(GATE_CLOCK_EARLY) $gate_clocks
  set_clock_latency 0 [all_registers -clock_pins]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_PERCENT) -skip_last_gasp \
  -sequence $::env(PLACE_REPAIR_MOVES)
join_fence header_loop

# legal placement, then the spare groups on free sites
detailed_placement
optimize_mirroring
place_spares
if {[catch {check_placement -verbose} message]} {
  write_db $out/place_illegal.odb
  error $message
}

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt
report_corner_slack place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $out/placed.odb
