set ::clock_tree_built 1
source flow/platform.tcl

# The clock round comes between routing and the ECO stage's repair, on the
# routed layout and its own extraction, so that the repair times the clock
# as it will stay. The tree stage judges its nets on estimates, and a
# BUFx16f at one corner of its four loads, 78 um from the farthest, read
# 54 ps there on them and 74.2 ps at SS after routing.
set ::env(EXTRACT_STAGE) routed
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/extract_routed.log flow/extract.tcl \
  >@ stdout 2>@ stderr
read_stage routed.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed.spef
}
set_propagated_clock [all_clocks]
report_corner_slack routed
report_clock_slew routed

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}
# the memory whose outline holds a point, or ""
proc macro_at {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $box
    }
  }
  return ""
}
# middle of a group of loads {iterm x y} and the longest distance from it
proc group_middle {group} {
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set reach 0
  foreach load $group {
    set reach [expr {max($reach, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
  }
  return [list $x $y $reach]
}

# The spot for a buffer that drives a group of loads from a feeding buffer:
# the group's middle or one of its loads, off the memories, whichever gives
# the smallest sum of the squares of the distance from the feeding buffer
# and of the reach to the farthest load (a wire's delay grows with the
# square of its length). Returns x, y and that sum.
proc best_spot {group feed_x feed_y} {
  lassign [group_middle $group] middle_x middle_y
  set best ""
  foreach spot [concat [list [list $middle_x $middle_y]] [lmap load $group {lrange $load 1 2}]] {
    lassign $spot x y
    if {[macro_at $x $y] ne "" && [llength $best] > 0} {
      continue
    }
    set reach 0
    foreach load $group {
      set reach [expr {max($reach, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
    }
    set feed [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
    set cost [expr {double($feed) * $feed + double($reach) * $reach}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $x $y $cost]
    }
  }
  return $best
}

# A clock net over the target at a load moves its driver to the middle of
# its loads. Where that middle lies on a memory, the loads are on both sides
# of it and the driver can only stand at one: the loads then split at the
# memory's middle line, across or along it, whichever leaves the smaller
# wire delay (the larger of the two groups' sums at their best spots); the
# driver moves to the spot of the group nearer to it, and a copy of it, fed
# from the same net, to the spot of the other. A driver moved onto a memory
# is legalized into a channel beside it, as far from the loads on the other
# side as before.
set moves {}
set splits {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![regexp {^(clknet_|clk_trunk)} [$net getName]]} {
    continue
  }
  set driver "NULL"
  set worst 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [sta::find_pin [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] placed x y
    lappend loads [list $iterm $x $y]
  }
  if {$worst <= $::env(CLOCK_ECO_SLEW) || $driver eq "NULL" || [llength $loads] < 2
      || ![string match BUF* [[$driver getMaster] getName]] || [$driver getPlacementStatus] ni {PLACED FIRM}} {
    continue
  }
  lassign [group_middle $loads] centre_x centre_y reach_after
  lassign [$driver getLocation] driver_x driver_y
  set box [macro_at $centre_x $centre_y]
  if {$box ne ""} {
    set feed_x $driver_x
    set feed_y $driver_y
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] feed_x feed_y
      }
    }
    set best ""
    foreach axis {1 2} cut [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
      set low {}
      set high {}
      foreach load $loads {
        if {[lindex $load $axis] < $cut} {
          lappend low $load
        } else {
          lappend high $load
        }
      }
      if {$low eq {} || $high eq {}} {
        continue
      }
      set cost 0.0
      set middles {}
      foreach group [list $low $high] {
        lassign [best_spot $group $feed_x $feed_y] x y group_cost
        set cost [expr {max($cost, $group_cost)}]
        lappend middles [list $x $y]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $low $high $middles]
      }
    }
    if {$best ne ""} {
      lassign $best cost low high middles
      lassign $middles low_middle high_middle
      set to_low [expr {abs([lindex $low_middle 0] - $driver_x) + abs([lindex $low_middle 1] - $driver_y)}]
      set to_high [expr {abs([lindex $high_middle 0] - $driver_x) + abs([lindex $high_middle 1] - $driver_y)}]
      if {$to_low <= $to_high} {
        set keep $low_middle
        set copy $high_middle
        set moved $high
      } else {
        set keep $high_middle
        set copy $low_middle
        set moved $low
      }
      utl::info FLW 806 "clock net [$net getName] reads [format %.1f $worst] ps and its loads' middle lies on a memory;\
 [$driver getName] moves to ([format %.1f [expr {double([lindex $keep 0]) / $micron}]], [format %.1f [expr {double([lindex $keep 1]) / $micron}]])\
 and a copy of it for [llength $moved] of its [llength $loads] loads to ([format %.1f [expr {double([lindex $copy 0]) / $micron}]],\
 [format %.1f [expr {double([lindex $copy 1]) / $micron}]])"
      lappend moves [list $driver {*}$keep [$driver getPlacementStatus]]
      lappend splits [list $driver $net $copy [lmap load $moved {lindex $load 0}]]
      continue
    }
  }
  set reach_now 0
  foreach load $loads {
    set reach_now [expr {max($reach_now, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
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
set split_loads [dict create]
foreach split $splits {
  foreach iterm [lindex $split 3] {
    dict set split_loads [[$iterm getInst] getName] 1
  }
}
dict for {name buffer} $bypassed {
  if {[lsearch -index 0 $moves $buffer] >= 0 || [dict exists $split_loads $name]} {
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

# the copies of split drivers, fed from their driver's input, each with a
# net of its own for the loads that it takes over
set copies {}
foreach split $splits {
  lassign $split driver net location loads
  set input [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  lappend copies $copy
  dict set touched [$input getName] $input
  dict set touched [$net getName] $net
}
utl::info FLW 807 "[llength $copies] clock drivers split"

# Every other cell is locked while the moved drivers and the copies are
# legalized, and the fill is laid again around them.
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
foreach copy $copies {
  $copy setPlacementStatus PLACED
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
utl::info FLW 803 "[llength $moves] clock drivers moved, [llength $copies] copies added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_clock.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router on the changed nets, in a process of its own, which writes
# eco_clock.odb
set attempts [route_eco eco_clock $reports/eco_clock_drc.rpt]
utl::info FLW 804 "clock drivers routed in $attempts routing attempts"
