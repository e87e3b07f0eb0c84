set ::clock_tree_built 1
source flow/platform.tcl

# Clock drivers whose routed net reads over the clock slew target at a load
# move to the middle of their loads, on the ECO stage's routed layout and its
# own extraction. The tree stage judges these nets on estimates: in run 34 a
# BUFx16f at one corner of its four loads, 78 um from the farthest, read
# 54 ps there and 74.2 ps at SS after routing.
set ::env(EXTRACT_STAGE) eco
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/extract_eco.log flow/extract.tcl \
  >@ stdout 2>@ stderr
read_stage eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# clock nets over the target, with their driver and the middle of their loads
set moves {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![regexp {^(clknet_|clk_trunk)} [$net getName]]} {
    continue
  }
  set driver "NULL"
  set worst 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [sta::find_pin [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] placed x y
    lappend xs $x
    lappend ys $y
  }
  if {$worst <= $::env(CLOCK_ECO_SLEW) || $driver eq "NULL" || [llength $xs] < 2
      || ![string match BUF* [[$driver getMaster] getName]] || [$driver getPlacementStatus] ni {PLACED FIRM}} {
    continue
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set reach_now 0
  set reach_after 0
  foreach x $xs y $ys {
    set reach_now [expr {max($reach_now, abs($x - $driver_x) + abs($y - $driver_y))}]
    set reach_after [expr {max($reach_after, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  if {$reach_now - $reach_after < $::env(CLOCK_ECO_GAIN) * $micron} {
    utl::warn FLW 801 "clock net [$net getName] reads [format %.1f $worst] ps, and a move of its driver gains too little"
    continue
  }
  utl::info FLW 802 "clock net [$net getName] reads [format %.1f $worst] ps; [$driver getName] moves to the middle of its loads,\
 its farthest load from [format %.1f [expr {double($reach_now) / $micron}]] to [format %.1f [expr {double($reach_after) / $micron}]] um"
  lappend moves [list $driver $centre_x $centre_y [$driver getPlacementStatus]]
}

global_route -start_incremental

# Registers on port paths must stay within 5% of the period of the mean
# arrival of all registers, and the tree stage delays only the early ones. A
# late one loses a buffer of its clock path that drives one clock buffer
# alone, whose load then takes its input net: in run 34 the balancing had
# put such a buffer above each leaf of the AXI capture registers, which
# arrived 66.5 ps after the mean.
set clock_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
  list [get_property [get_cells -of_objects $pin] ref_name] $pin
}] fakeram*]
set clock_pins [lmap entry $clock_pins {lindex $entry 1}]
set clocked [dict create]
set total 0.0
foreach pin $clock_pins {
  dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / max(1, [llength $clock_pins])}]
set inputs [get_ports -filter "direction == input" {axi_* rb_* me_* scan_in*}]
set outputs [get_ports -filter "direction == output" {axi_* rb_* me_* scan_out*}]
set late 0
set seen [dict create]
set bypassed [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clocked $cell] || [dict exists $seen $cell]} {
    continue
  }
  dict set seen $cell 1
  set clock_pin [dict get $clocked $cell]
  if {[get_property $clock_pin arrival_max_rise] <= $mean + $::env(CLOCK_ECO_PORT_LATE)} {
    continue
  }
  incr late
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    set feed "NULL"
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$feed ne "NULL" && $loads == 1 && [string match BUF* [[$feed getMaster] getName]]} {
      dict set bypassed [$feed getName] $feed
      break
    }
    set net $input
  }
}
set touched [dict create]
dict for {name buffer} $bypassed {
  if {[lsearch -index 0 $moves $buffer] >= 0} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  dict set touched [$input getName] $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
utl::info FLW 805 [format "%d port registers over %.1f ps after the mean arrival of %.1f ps, %d clock buffers bypassed" \
  $late $::env(CLOCK_ECO_PORT_LATE) $mean [dict size $bypassed]]

# Every other cell is locked while the moved drivers are legalized, and the
# fill is laid again around them.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach move $moves {
  lassign $move driver x y
  $driver setPlacementStatus PLACED
  $driver setLocation $x $y
}
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach move $moves {
  lassign $move driver x y status
  $driver setPlacementStatus $status
}

# the nets on a moved driver or a bypassed buffer lose their wires
foreach move $moves {
  set driver [lindex $move 0]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 803 "[llength $moves] clock drivers moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_clock.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router on the changed nets, in a process of its own, which writes
# eco_clock.odb
set attempts [route_eco eco_clock $reports/eco_clock_drc.rpt]
utl::info FLW 804 "clock drivers routed in $attempts routing attempts"
