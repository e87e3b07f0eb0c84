source flow/scan.tcl
source flow/spares.tcl

set out $::env(FLOW_OUT)
set failures 0

# A metal-only ECO keeps the floorplan, placement and plans of the layout it
# was made on, so they are read from that revision's folder.
set base [expr {[info exists ::env(FLOORPLAN_CHECK_BASE)] ? $::env(FLOORPLAN_CHECK_BASE) : $out}]
set spares_in_use [expr {[info exists ::env(FLOORPLAN_CHECK_SPARES_IN_USE)]
  && [string is true -strict $::env(FLOORPLAN_CHECK_SPARES_IN_USE)]}]

proc check {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.02
set target_aspect 1.4
set aspect_tolerance 0.05
set top_layer M7
set slvt_limit 0.35
set core_chains 8
set fabric_chains 1

# settings of the flow
check settings {$::env(CORE_UTILIZATION) == $target_utilization && $::env(CORE_ASPECT) == $target_aspect
  && [lindex [split $::env(SIGNAL_LAYERS) -] end] eq $top_layer && $::env(SCAN_CORE_CHAINS) == $core_chains} \
  "utilization $::env(CORE_UTILIZATION), aspect $::env(CORE_ASPECT), signal layers $::env(SIGNAL_LAYERS),\
 $::env(SCAN_CORE_CHAINS) core chains"

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $base/floorplan.odb
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
check utilization {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "%.3f of the core at the floorplan" $utilization]
odb::dbDatabase_destroy $floorplan

# placement in CI, or the final layout with its wires and fill
set stage [expr {[info exists ::env(FLOORPLAN_CHECK_STAGE)] ? $::env(FLOORPLAN_CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  utl::error FLW 701 "FLOORPLAN_CHECK_STAGE is '$stage', not placed or final"
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set fill_cells $::env(FILL_CELLS)

# deliberate faults, to show that the check can fail
switch -- [expr {[info exists ::env(FLOORPLAN_CHECK_FAULT)] ? $::env(FLOORPLAN_CHECK_FAULT) : ""}] {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 3 * $halo}] $y
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin {
    set die [$block getDieArea]
    set box [[lindex [[$block findBTerm me_valid] getBPins] 0] getBBox]
    place_pin -pin_name me_valid -layer $::env(PIN_LAYER_VERTICAL) \
      -location [list [micron [expr {[$die xMax] / 2}]] [micron [$die yMax]]] \
      -pin_size [list [micron [$box getDX]] [micron [$box getDY]]] -force_to_die_boundary
  }
  halo {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        break
      }
    }
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + $halo / 4}] [$box yMin]
        break
      }
    }
  }
  spare {
    foreach inst [$block getInsts] {
      if {[string match spare05_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  wire {
    set wire [odb::dbWire_create [odb::dbNet_create $block fault_wire]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$block getTech] findLayer M8] ROUTED
    $encoder addPoint [$core xMin] [$core yMin]
    $encoder addPoint [$core xMin] [$core yMax]
    $encoder end
  }
}

# shape of the core and the die
set aspect [expr {[$core dx] / double([$core dy])}]
check aspect {abs($aspect / $target_aspect - 1) <= $aspect_tolerance} [format "%.3f" $aspect]
set die [$block getDieArea]
set die_aspect [expr {[$die dx] / double([$die dy])}]
check outline {abs($die_aspect / $target_aspect - 1) <= $aspect_tolerance} \
  [format "die %.2f x %.2f um, %.0f um2, aspect %.3f" [micron [$die dx]] [micron [$die dy]] \
  [expr {[micron [$die dx]] * [micron [$die dy]]}] $die_aspect]

# macros: inside the core with their halos, in facing pairs, where planned
set queues {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] - $halo >= [$core xMin] && [$box yMin] - $halo >= [$core yMin]
    && [$box xMax] + $halo <= [$core xMax] && [$box yMax] + $halo <= [$core yMax]}]
  check "macro [$inst getName]" {$inside && [$inst getOrient] in {MY R0} && [$inst isFixed]} \
    "[$inst getOrient] at [micron [$box xMin]] [micron [$box yMin]]"
  if {[$master getName] eq "fakeram7_64x256"} {
    lappend queues $inst
  } else {
    lappend banks $inst
  }
}
set unpaired {}
foreach inst [concat $queues $banks] {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other [concat $queues $banks] {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other getMaster] eq [$inst getMaster] && [$other_box yMin] == [$box yMin]
        && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] <= 8 * $halo} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    lappend unpaired $inst
  }
}
set lone_queue 0
if {[llength $unpaired] == 1 && [lindex $unpaired 0] in $queues} {
  set lone_queue [expr {[[[lindex $unpaired 0] getBBox] xMin] - $halo <= [$core xMin] + $halo}]
}
check "facing pairs" {[llength $unpaired] == 0 || ([llength $queues] % 2 == 1 && $lone_queue)} \
  "[llength $unpaired] macros without a facing partner"
set north 0
foreach inst $queues {
  if {[micron [expr {[$core yMax] - [[$inst getBBox] yMax]}]] <= $::env(NORTH_STRIP) + 1} {
    incr north
  }
}
check "queue row" {$north == 4} "$north queues in the north row"

# the other queues in one row at the west end of the middle band, under the north row
set north_bottom [$core yMax]
set middle {}
foreach inst $queues {
  set box [$inst getBBox]
  if {[micron [expr {[$core yMax] - [$box yMax]}]] <= $::env(NORTH_STRIP) + 1} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    lappend middle [list [$box xMin] $inst]
  }
}
set band_faults {}
set next_left [expr {[$core xMin] + $halo}]
foreach entry [lsort -integer -index 0 $middle] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set gap [micron [expr {$north_bottom - [$box yMax]}]]
  if {$gap < 2 * [micron $halo] || $gap > $::env(QUEUE_BAND_GAP) + 1} {
    lappend band_faults "[$inst getName] [format %.1f $gap] um under the north row"
  }
  if {[micron [expr {[$box xMin] - $next_left}]] > $::env(QUEUE_CHANNEL) + 1} {
    lappend band_faults "[$inst getName] not at the west end"
  }
  set next_left [$box xMax]
}
check "middle band" {[llength $middle] in {1 2} && [llength $middle] == [llength $queues] - 4
  && [llength $band_faults] == 0} "[llength $middle] queues in the middle band [join $band_faults {, }]"
set bank_bottom 0
set bank_east 0
foreach inst $banks {
  set box [$inst getBBox]
  set bank_bottom [expr {max($bank_bottom, [$box yMin] - $halo - [$core yMin])}]
  set bank_east [expr {max($bank_east, [$box xMax] + $halo)}]
}
check "shadow banks" {[llength $banks] == 6 && [micron $bank_bottom] < 1 && [micron [expr {[$core xMax] - $bank_east}]] < 1} \
  "[llength $banks] banks against the south and east core edges"

# keep-outs: soft blockages in the channels, and the fence at most 60% full
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check channels {$soft == [expr {[llength $queues] / 2 + [llength $queues] % 2 + [llength $banks] / 2}]} "$soft soft blockages"
set region [$block findRegion header_loop]
set fence_box [lindex [$region getBoundaries] 0]
set used 0.0
set fence_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin], [$fence_box xMin])}]
  set x1 [expr {min([$box xMax], [$fence_box xMax])}]
  set y0 [expr {max([$box yMin], [$fence_box yMin])}]
  set y1 [expr {min([$box yMax], [$fence_box yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    set used [expr {$used + ($x1 - $x0) * double($y1 - $y0)}]
    if {[[$inst getMaster] isBlock]} {
      lappend fence_macros [$inst getName]
    }
  }
}
set density [expr {$used / ([$fence_box getDX] * double([$fence_box getDY]))}]
check fence {[llength [$region getBoundaries]] == 1 && $density <= 0.60 && [llength $fence_macros] == 0} \
  [format "header loop region %.0f%% full, %d macros over it" [expr {100 * $density}] [llength $fence_macros]]

# the fence at the centre, holding its own cells
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set members 0
set outside 0
foreach inst [[$block findGroup header_loop] getInsts] {
  incr members
  set box [$inst getBBox]
  if {[$box xMin] < [$fence_box xMin] || [$box xMax] > [$fence_box xMax]
      || [$box yMin] < [$fence_box yMin] || [$box yMax] > [$fence_box yMax]} {
    incr outside
  }
}
check "fence place" {[$fence_box xMin] <= $centre_x && $centre_x <= [$fence_box xMax]
  && [$fence_box yMin] <= $centre_y && $centre_y <= [$fence_box yMax] && $members > 0 && $outside == 0} \
  [format "%.1f %.1f to %.1f %.1f around the centre, %d cells, %d outside" [micron [$fence_box xMin]] \
  [micron [$fence_box yMin]] [micron [$fence_box xMax]] [micron [$fence_box yMax]] $members $outside]

# pin sides by interface
proc pin_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}
set wrong {}
set axi_east 0
set ahb_west [$die xMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    axi_* - ahb_* - hclk - hresetn { set want north }
    rb_* { set want east }
    me_* { set want south }
    default { set want west }
  }
  if {[pin_edge $bterm $die] ne $want} {
    lappend wrong $name
  }
  set x [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match axi_* $name]} {
    set axi_east [expr {max($axi_east, [$x xMax])}]
  } elseif {[string match ahb_* $name] || $name in {hclk hresetn}} {
    set ahb_west [expr {min($ahb_west, [$x xMin])}]
  }
}
check "pin sides" {[llength $wrong] == 0 && $ahb_west > $axi_east} \
  "[llength $wrong] pins off their edge [lrange $wrong 0 4], AHB east of AXI: [expr {$ahb_west > $axi_east}]"

# signal layers
set layer [[$block getTech] findLayer $top_layer]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$layer getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
check "routing layers" {[$block getMaxRoutingLayer] <= [$layer getRoutingLevel] && [llength $high] == 0} \
  "signals up to level [$block getMaxRoutingLayer], [llength $high] pins above $top_layer"

# routed signal wires, vias by their upper layer
if {$stage eq "final"} {
  set decoder [odb::dbWireDecoder]
  set routed 0
  set over {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed
    set top 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set wire_layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set wire_layer [[$decoder getVia] getTopLayer]
      } else {
        set wire_layer [$decoder getLayer]
      }
      if {$wire_layer ne "NULL"} {
        set top [expr {max($top, [$wire_layer getRoutingLevel])}]
      }
    }
    if {$top > [$layer getRoutingLevel]} {
      lappend over [$net getName]
    }
  }
  check "signal wires" {$routed > 0 && [llength $over] == 0} \
    "$routed routed signal nets, [llength $over] with wires above $top_layer [lrange $over 0 4]"
}

# macros where they were placed, with their halos clear of other cells
if {$stage eq "final"} {
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $base/placed.odb
  set moved {}
  set macro_count 0
  foreach inst [[[$placed getChip] getBlock] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macro_count
    set final_inst [$block findInst [$inst getName]]
    if {$final_inst eq "NULL" || [$final_inst getOrient] ne [$inst getOrient]
        || [$final_inst getLocation] ne [$inst getLocation] || ![$final_inst isFixed]} {
      lappend moved [$inst getName]
    }
  }
  odb::dbDatabase_destroy $placed
  check "macros kept" {$macro_count > 0 && [llength $moved] == 0} \
    "$macro_count macros, [llength $moved] moved, turned or unfixed since placement [lrange $moved 0 2]"
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach keep_out $keep_outs {
    lassign $keep_out macro left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      lappend intruders "[$inst getName] at $macro"
    }
  }
}
check halos {[llength $intruders] == 0} "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && $name ni $fill_cells} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
check slvt {$slvt <= $slvt_limit * $cells} [format "%d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# spare groups: each of the plan whole, fixed, tied and near its point,
# inside the fence where its point is, and clear of the channels
set plan [open $base/spare_groups.txt]
set groups [lmap line [split [string trim [read $plan]] "\n"] {string trim $line}]
close $plan
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_GROUP_REACH) * $dbu}]
set fence_group [$block findGroup header_loop]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set spare_faults {}
set spare_area 0.0
set spare_cells 0
set in_use {}
set centres {}
foreach group $groups {
  lassign $group name x y in_fence
  set tie [$block findInst ${name}_tie]
  if {$tie eq "NULL" || [[$tie findITerm L] getNet] eq "NULL"} {
    lappend spare_faults "$name has no tie cell"
    continue
  }
  set low [[$tie findITerm L] getNet]
  set whole 1
  foreach {function master} [concat tie $::env(SPARE_TIE) [spare_masters]] {
    set inst [$block findInst ${name}_$function]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend spare_faults "$name has no $master as $function"
      set whole 0
      continue
    }
    incr spare_cells
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [$box getDX] * double([$box getDY])}]
    lassign [$inst getLocation] cx cy
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend spare_faults "${name}_$function is not fixed and untouchable"
    }
    if {abs($cx - $x) + abs($cy - $y) > $reach} {
      lappend spare_faults "${name}_$function lies [format %.1f [micron [expr {abs($cx - $x) + abs($cy - $y)}]]] um from its point"
    }
    if {($in_fence && [$inst getGroup] ne $fence_group) || (!$in_fence && [$inst getGroup] ne "NULL")} {
      lappend spare_faults "${name}_$function is on the wrong side of the fence"
    }
    foreach channel $channels {
      if {[$box xMax] > [$channel xMin] && [$box xMin] < [$channel xMax] && [$box yMax] > [$channel yMin]
          && [$box yMin] < [$channel yMax]} {
        lappend spare_faults "${name}_$function lies in a channel"
      }
    }
    set wiring {}
    set open {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        lappend wiring "${name}_$function/[[$iterm getMTerm] getName] is not tied"
        if {[$iterm getNet] eq "NULL"} {
          lappend open "${name}_$function/[[$iterm getMTerm] getName] is open"
        }
      }
      if {[$iterm isOutputSignal] && $function ne "tie" && [$iterm getNet] ne "NULL"} {
        lappend wiring "${name}_$function/[[$iterm getMTerm] getName] is connected"
      }
    }
    # A spare that an ECO wired in is listed as in use rather than as a
    # fault, but none of its inputs may be left open.
    if {$spares_in_use && [llength $wiring] > 0} {
      lappend in_use ${name}_$function
      lappend spare_faults {*}$open
    } else {
      lappend spare_faults {*}$wiring
    }
  }
  if {$whole} {
    lappend centres [list $x $y $in_fence]
  }
}

# every placed cell within a pitch of a whole group, and every cell of the
# fence within the fence's pitch of one of its groups, but those in the
# channels, which hold no spares
set farthest 0
set farthest_fenced 0
set fence_box [lindex [[$fence_group getRegion] getBoundaries] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare* [$inst getName]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set in_channel 0
  foreach channel $channels {
    if {$x >= [$channel xMin] && $x < [$channel xMax] && $y >= [$channel yMin] && $y < [$channel yMax]} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    continue
  }
  set nearest 1e12
  set nearest_fenced 1e12
  foreach centre $centres {
    lassign $centre cx cy fenced
    set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    if {$fenced} {
      set nearest_fenced [expr {min($nearest_fenced, abs($cx - $x) + abs($cy - $y))}]
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$x >= [$fence_box xMin] && $x < [$fence_box xMax] && $y >= [$fence_box yMin] && $y < [$fence_box yMax]} {
    set farthest_fenced [expr {max($farthest_fenced, $nearest_fenced)}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set in_use_note ""
if {$spares_in_use} {
  set in_use_note ", [llength $in_use] spare cells in use ([join $in_use {, }])"
}
check "spare groups" {[llength $groups] > 0 && [llength $spare_faults] == 0 && $farthest <= $::env(SPARE_PITCH) * $dbu
  && $farthest_fenced <= $::env(SPARE_FENCE_PITCH) * $dbu} \
  [format "%d groups, %d cells, %.1f um2 (%.2f%% of the cell area), every cell within %.1f um of a group and\
 every fenced cell within %.1f um of a fence group%s %s" \
  [llength $groups] $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $cell_area}] \
  [micron $farthest] [micron $farthest_fenced] $in_use_note [join [lrange $spare_faults 0 9] {, }]]
foreach fault $spare_faults { puts "  $fault" }

# scan: every plain flop swapped but the marked synchronizer stages, and the chains traced port to port
set plain 0
set scan 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && [tied_clock $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* $name]} {
    incr scan
  } elseif {[string match DFFHQN* $name]} {
    incr plain
  }
}
set excluded 0
set file [open $base/synth_scan_exclude.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    set inst [$block findInst [odb_name $name]]
    if {$inst ne "NULL" && [string match DFFHQN* [[$inst getMaster] getName]]} {
      incr excluded
    }
  }
}
close $file
check "scan flops" {$plain == $excluded && $scan > 0} \
  "$scan scan flops, $plain plain flops, $excluded synchronizer first stages, $spare_flops spare flops with a tied clock"

proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set lengths {}
set chain_faults {}
set chain_count [expr {$core_chains + $fabric_chains}]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$length <= $scan} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    dict set clocks [clock_source [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $chain crosses clocks [dict keys $clocks]"
  }
  lappend lengths $length
  incr stitched $length
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check "scan chains" {[llength $chain_faults] == 0 && $spread <= 1 && $stitched == $scan} \
  "lengths $lengths, $stitched of $scan scan flops stitched [join $chain_faults {, }]"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
