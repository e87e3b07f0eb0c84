set ::clock_tree_built 1
source flow/platform.tcl
read_stage revision_a.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# Names in the database escape their brackets, and patterns here match the
# plain names.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "[llength $found] instances match $pattern, one is needed"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Every net that gains or loses a pin is noted, so that it can lose its wires
# and be routed again.
set changed [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

# A spare is free while every input is still on its group's tie net.
proc spare_free {inst} {
  if {![regexp {^(spare\d+)_} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a master to a point, optionally from a fence's group
set used {}
proc take_spare {master point purpose {fence ""}} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || $inst in $::used || ![spare_free $inst]} {
      continue
    }
    if {$fence ne "" && ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $fence)} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 730 "no free $master spare left for $purpose"
  }
  lassign $best distance inst
  lappend ::used $inst

  # Connecting a pin of a dont_touch instance is refused (ODB-0370), so the
  # flag is cleared here and set again once the spare is wired.
  $inst setDoNotTouch 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 731 [format "%s on %s, %.1f um from its anchor" $purpose [$inst getName] [expr {double($distance) / $dbu}]]
  return $inst
}

# cells behind a net up to a depth, and the flops among them
proc fanin_cells {net depth} {
  set cells [dict create]
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $cells $inst]} {
          continue
        }
        dict set cells $inst 1
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

proc fanin_flops {net depth} {
  set flops {}
  foreach inst [fanin_cells $net $depth] {
    if {[[$inst getMaster] isSequential]} {
      lappend flops [plain [$inst getName]]
    }
  }
  return $flops
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# cells ahead of a net up to a depth, and the flops among them
proc fanout_flops {net depth} {
  set flops {}
  set seen [dict create]
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[[$inst getMaster] isSequential]} {
          lappend flops [plain [$inst getName]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# The enable pins of the header loop's all-ones decode: revision A ties the
# enable low, so each is the one load of a tie-low cell, inside the header
# loop, ahead of the decoded header fields of the slots. The decode is made
# once for each of the line's eight dwords (the header loop's decode
# generate), and synthesis leaves one such pin for each: run 17's netlist
# kept six, run 18's eight, so the count is checked against the dwords that
# the pins reach rather than a fixed figure.
set enable_pins {}
set ties {}
set reached {}
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[pin_net $inst L] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^header_loop\._\d+_$} [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set load [lindex $loads 0]
  set output "NULL"
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set fields [lsearch -all -inline -regexp [fanout_flops $output 6] {^header_loop\.(slot\[\d+\]\.info|stage_info)\[}]
  if {[llength $fields] == 0} {
    continue
  }
  lappend enable_pins $load
  lappend ties $inst
  # the dword that a pin decodes, by the lowest field bit that it reaches
  # (header_info_t holds 17 bits a dword)
  set low [tcl::mathfunc::min {*}[lmap field $fields {regexp -inline {\d+(?=\]\$)} $field}]]
  lappend reached [expr {$low / 17}]
}
set dwords [lsort -unique -integer $reached]
if {[llength $enable_pins] == 0 || [llength $enable_pins] != [llength $dwords]} {
  utl::error FLW 702 "[llength $enable_pins] tied-low enable pins found in the header loop for dwords {$dwords}: one for each decoded dword is needed"
}
foreach iterm $enable_pins {
  utl::info FLW 710 "enable pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CP_CTRL: the enable bits' register, their write enable and the address decode
set sibling [find_inst {regs.enable_bits\[0\]$*}]
set clock_leaf [pin_net $sibling CLK]
set control_write [$block findNet context_enable_write]
set decode ""
foreach iterm [$control_write getITerms] {
  if {![$iterm isOutputSignal]} {
    continue
  }
  # the write is the NOR of the decode and the write's complement, so the
  # decode is 1 for other addresses; any other gate leaves its sense unknown
  if {![string match NOR2* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 708 "context_enable_write is driven by [[[$iterm getInst] getMaster] getName], not a NOR2"
  }
  foreach input [[$iterm getInst] getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    set flops [fanin_flops [$input getNet] 4]
    if {[llength $flops] > 0 && [llength [lsearch -all -inline -not $flops {regs.address*}]] == 0} {
      set decode [$input getNet]
    }
  }
}
if {$decode eq ""} {
  utl::error FLW 703 "no address decode found at the driver of context_enable_write"
}
utl::info FLW 711 "CP_CTRL address decode (1 for other addresses) on [$decode getName]"

set control_write_low ""
foreach iterm [$control_write getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set control_write_low [pin_net [$iterm getInst] Y]
  }
}
set write_bit [find_inst {regs.write_data\[8\]$*}]
set write_data ""
foreach iterm [[pin_net $write_bit QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set write_data [pin_net [$iterm getInst] Y]
  }
}
set core_reset ""
foreach inst [fanin_cells [pin_net $sibling D] 1] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    set flops [fanin_flops [$iterm getNet] 8]
    if {[llength $flops] > 0 && [llength [lsearch -all -inline -not $flops *reset*]] == 0} {
      set core_reset [$iterm getNet]
    }
  }
}
if {$core_reset eq ""} {
  utl::error FLW 704 "no core reset found in the fan-in of [$sibling getName]"
}
utl::info FLW 712 "core reset on [$core_reset getName]"

# the read-back term of RING_BASE bit 8 of ring 1, which the new term joins.
# Hold and repair buffers stand between the register and its term, and
# between the terms and the response flop, so the cone is searched 16 cells
# deep and the search passes through buffers: in run 18's layout the term
# lay 8 cells deep, behind a hold buffer with two loads.
set read_flop [find_inst {regs.xrdata\[8\]$*}]
set read_term ""
set read_cone [fanin_cells [pin_net $read_flop D] 16]
# Each entry is a net and whether it carries the register's bit inverted.
# Buffers keep the sense and inverters flip it; the first gate with more
# than one input is the term, which is active low when the gate inverts.
set nets [list [list [$block findNet {regs.base_low\[30\]}] 0]]
set term_low 0
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch $read_cone [$iterm getInst]] < 0} {
      continue
    }
    set output "NULL"
    foreach candidate [[$iterm getInst] getITerms] {
      if {[$candidate isOutputSignal]} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list $output $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend nets [list $output [expr {!$inverted}]]
    } elseif {[regexp {^(AND|OR|AO|OA)\d} $master]} {
      set read_term $output
      set term_low $inverted
    } elseif {[regexp {^(NAND|NOR|AOI|OAI)\d} $master]} {
      set read_term $output
      set term_low [expr {!$inverted}]
    } else {
      utl::error FLW 707 "read term of CP_CTRL bit 8 on $master, whose sense is not known"
    }
  }
}
if {$read_term eq "" || [llength [$read_term getITerms]] != 2} {
  utl::error FLW 705 "no single-load read term of CP_CTRL bit 8 found"
}
foreach iterm [$read_term getITerms] {
  if {[$iterm isInputSignal]} {
    set read_load $iterm
  }
}
utl::info FLW 713 "read term [$read_term getName] into [[$read_load getInst] getName]/[[$read_load getMTerm] getName],\
 [expr {$term_low ? {active low} : {active high}}]"

# The new flop joins a core scan chain between two flops that follow each
# other directly, in one of the shortest chains, so that the chains stay
# within one flop of each other: the nearest such link to the register's
# neighbour regs.enable_bits[0] whose shift paths into and out of the new
# flop keep the hold margin of a link on one leaf. The flops on the
# register's own clock leaf may all lie in one of the longer chains, and a
# link on another leaf that is clocked earlier than the register's leaf at
# the fast corner takes that much from the hold slack of the path into the
# new flop (one clocked later, from the path out of it). So the link's first
# flop is clocked no more than REVISION_B_SCAN_SKEW before the register's
# leaf and its second no more than that after it, on revision A's final
# extraction at the fast corner.
foreach corner {slow fast} {
  read_spef -corner $corner $out/revision_a.spef
}
set_propagated_clock [all_clocks]
proc fast_clock_arrival {inst} {
  set pin [sta::find_pin [plain [$inst getName]]/CLK]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 726 "no clock pin on [$inst getName]"
  }
  return [get_property $pin arrival_min_rise]
}
proc chain_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}
set chains {}
set cell_count [llength [$block getInsts]]
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 724 "no port scan_in\[$chain\]"
  }
  set members {}
  set net [$port getNet]
  while {[llength [set next [chain_successors $net]]] == 1} {
    set flop [lindex $next 0]
    lappend members $flop
    set net [pin_net $flop QN]
    if {[llength $members] > $cell_count} {
      utl::error FLW 725 "scan chain $chain does not end"
    }
  }
  lappend chains $members
}
set lengths [lmap members $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
lassign [centre $sibling] here_x here_y
set leaf_arrival [fast_clock_arrival $sibling]
set skew $::env(REVISION_B_SCAN_SKEW)
set scan_before ""
set scan_after ""
set best_distance ""
foreach members $chains length $lengths {
  if {$length != $shortest} {
    continue
  }
  foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
    if {[pin_net $flop QN] ne [pin_net $next SI]} {
      continue
    }
    if {[fast_clock_arrival $flop] < $leaf_arrival - $skew || [fast_clock_arrival $next] > $leaf_arrival + $skew} {
      continue
    }
    set distance 0
    foreach inst [list $flop $next] {
      lassign [centre $inst] x y
      incr distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set scan_before $flop
      set scan_after $next
    }
  }
}
if {$scan_before eq ""} {
  utl::error FLW 706 "no two directly linked flops in a shortest scan chain within $skew ps of the leaf's clock (lengths $lengths)"
}
utl::info FLW 723 "core scan chain lengths $lengths; the new flop joins one of $shortest flops,\
 whose link ends lie [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um in all from [$sibling getName];\
 clock arrivals at the fast corner [format %.1f [fast_clock_arrival $scan_before]] and [format %.1f [fast_clock_arrival $scan_after]] ps\
 against the leaf's [format %.1f $leaf_arrival] ps"
utl::info FLW 714 "scan chain [$scan_before getName] -> new flop -> [$scan_after getName]"

# FILL_EN on revision A's spare cells. Each function takes the nearest free
# spare of its master (Manhattan distance between cell centres):
#   register, its output inverter and both OA21 terms: near regs.enable_bits[0]
#   read-back OR/AND (or NOR/OR) pair: near the read term's load
#   enable buffer: a spare of the header loop's own groups, near the centroid
#   of the enable pins
#   missing inverters of the write and its data: INVx2, near their drivers
# No cell is added, moved, resized or removed, so every layer below the
# routing stays as revision A left it.
set unrouted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] 1
  }
}
global_route -start_incremental

set here [centre $sibling]
set flop [take_spare SDFHx1_ASAP7_75t_L $here "FILL_EN register"]
set invert [take_spare INVx2_ASAP7_75t_L $here "FILL_EN inverter"]
set hold [take_spare OA21x2_ASAP7_75t_L $here "FILL_EN hold term"]
set next [take_spare OA21x2_ASAP7_75t_L $here "FILL_EN next state"]
# An active-high term takes FILL_EN on the control register's address by an
# OR; an active-low one takes its complement by an AND.
set there [centre [$read_load getInst]]
if {$term_low} {
  set read [take_spare OR2x2_ASAP7_75t_L $there "FILL_EN read term"]
  set merge [take_spare AND2x2_ASAP7_75t_L $there "bit 8 read merge"]
} else {
  set read [take_spare NOR2x1_ASAP7_75t_L $there "FILL_EN read term"]
  set merge [take_spare OR2x2_ASAP7_75t_L $there "bit 8 read merge"]
}

set x 0
set y 0
foreach iterm $enable_pins {
  lassign [centre [$iterm getInst]] cx cy
  incr x $cx
  incr y $cy
}
set count [llength $enable_pins]
set buffer [take_spare BUFx4f_ASAP7_75t_L [list [expr {$x / $count}] [expr {$y / $count}]] "enable buffer" header_loop]

# inverters that the netlist may already hold
if {$control_write_low eq ""} {
  set driver ""
  foreach iterm [$control_write getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set cell [take_spare INVx2_ASAP7_75t_L [centre $driver] "write inverter"]
  set control_write_low [add_net regs.control_write_n]
  connect $cell A $control_write
  connect $cell Y $control_write_low
}
if {$write_data eq ""} {
  set cell [take_spare INVx2_ASAP7_75t_L [centre $write_bit] "write data inverter"]
  set write_data [add_net regs.write_data_8]
  connect $cell A [pin_net $write_bit QN]
  connect $cell Y $write_data
}

set fill_low [add_net regs.fill_enable_n]
set fill [add_net regs.fill_enable]
set hold_net [add_net regs.fill_enable_hold_value]
set next_net [add_net regs.fill_enable_d]
set read_net [add_net regs.fill_enable_read_value]
set merged_net [add_net regs.read_bit8]

connect $flop CLK $clock_leaf
connect $flop SE [pin_net $scan_after SE]
connect $flop SI [pin_net $scan_before QN]
connect $flop D $next_net
connect $flop QN $fill_low
connect $scan_after SI $fill_low

connect $invert A $fill_low
connect $invert Y $fill

connect $hold A1 $control_write
connect $hold A2 $fill
connect $hold B $core_reset
connect $hold Y $hold_net
connect $next A1 $write_data
connect $next A2 $control_write_low
connect $next B $hold_net
connect $next Y $next_net

connect $read A $decode
connect $read B $fill_low
connect $read Y $read_net
connect $merge A $read_term
connect $merge B $read_net
connect $merge Y $merged_net
connect [$read_load getInst] [[$read_load getMTerm] getName] $merged_net

# The enable pins leave their tie cells, which stay in place with their
# outputs open, and the tie nets go.
set enable [add_net all_ones_filler]
connect $buffer A $fill
connect $buffer Y $enable
foreach iterm $enable_pins tie $ties {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $enable
  [$tie findITerm L] disconnect
  dict unset changed [$net getName]
  odb::dbNet_destroy $net
}
dict set changed [$enable getName] 1
foreach inst $used {
  $inst setDoNotTouch 1
}

# Every net whose pins changed loses its wires and is routed again: the new
# nets, the spare groups' tie nets and every anchor net that gained or lost
# a pin.
set rewired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 715 "[dict size $changed] nets changed their pins, $rewired of them lost their wires"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_revision_b.rpt
check_placement -verbose

# cells added, removed, resized and moved against revision A
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $status ne [$inst getPlacementStatus]} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::info FLW 721 "revision B: $added cells added, $removed removed, $resized resized, $moved moved, [llength $used] spares used"

# the router on the changed nets, in a process of its own, which writes
# eco_revision_b.odb
set attempts [route_eco eco_revision_b $reports/eco_revision_b_drc.rpt]
set report [open $reports/eco_revision_b_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
utl::info FLW 720 "$markers router markers after routing the revision B nets ($attempts routing attempts)"

# nets that the router drew again, for the timing script's layer count
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unrouted [$net getName]]} {
    lappend rerouted [$net getName]
  }
}
set file [open $reports/eco_revision_b_nets.txt w]
puts $file [join $rerouted "\n"]
close $file
utl::info FLW 722 "[llength $rerouted] nets routed again"

# timing of the new paths and of the header loop on the extracted wires, from
# the routed layout
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/eco_revision_b_timing.log \
  flow/eco_revision_b_timing.tcl >@ stdout 2>@ stderr
