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

# The legalizer moves the new cells to free sites near these points.
proc add_cell {master name point} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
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

# two neighbours in a scan chain on the same leaf, which the new flop goes between
set scan_before ""
set scan_after ""
foreach iterm [$clock_leaf getITerms] {
  set flop [$iterm getInst]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  foreach other [[pin_net $flop QN] getITerms] {
    if {[[$other getMTerm] getName] eq "SI" && [pin_net [$other getInst] CLK] eq $clock_leaf
        && [[$other getInst] getName] ne [$flop getName]} {
      if {$scan_before eq "" || [string match {regs.enable_bits*} [[$other getInst] getName]]} {
        set scan_before $flop
        set scan_after [$other getInst]
      }
    }
  }
}
if {$scan_before eq ""} {
  utl::error FLW 706 "no two chain neighbours on [$clock_leaf getName]"
}
utl::info FLW 714 "scan chain [$scan_before getName] -> new flop -> [$scan_after getName]"

# FILL_EN register with the enable bits' write and hold terms, and its read-back term
remove_fillers
global_route -start_incremental

set here [centre $sibling]
set flop [add_cell SDFHx1_ASAP7_75t_L {regs.fill_enable$_SDFFE_PN0P_} $here]
set invert [add_cell INVx2_ASAP7_75t_L regs.fill_enable_invert $here]
set hold [add_cell OA21x2_ASAP7_75t_L regs.fill_enable_hold $here]
set next [add_cell OA21x2_ASAP7_75t_L regs.fill_enable_next $here]
# An active-high term takes FILL_EN on the control register's address by an
# OR; an active-low one takes its complement by an AND.
if {$term_low} {
  set read [add_cell OR2x2_ASAP7_75t_L regs.fill_enable_read [centre [$read_load getInst]]]
  set merge [add_cell AND2x2_ASAP7_75t_L regs.read_bit8_merge [centre [$read_load getInst]]]
} else {
  set read [add_cell NOR2x1_ASAP7_75t_L regs.fill_enable_read [centre [$read_load getInst]]]
  set merge [add_cell OR2x2_ASAP7_75t_L regs.read_bit8_merge [centre [$read_load getInst]]]
}

# inverters that the netlist may already hold
if {$control_write_low eq ""} {
  set cell [add_cell INVx1_ASAP7_75t_L regs.fill_enable_write_invert $here]
  set control_write_low [add_net regs.control_write_n]
  connect $cell A $control_write
  connect $cell Y $control_write_low
}
if {$write_data eq ""} {
  set cell [add_cell INVx1_ASAP7_75t_L regs.fill_enable_data_invert $here]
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

# the enable into the header loop, buffered inside the fence beside its gates
set x 0
set y 0
foreach iterm $enable_pins {
  lassign [centre [$iterm getInst]] cx cy
  incr x $cx
  incr y $cy
}
set count [llength $enable_pins]
set buffer [add_cell BUFx4f_ASAP7_75t_L header_loop.fill_enable_buffer [list [expr {$x / $count}] [expr {$y / $count}]]]
[$block findGroup header_loop] addInst $buffer
set enable [add_net all_ones_filler]
connect $buffer A $fill
connect $buffer Y $enable
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $enable
}
foreach tie $ties {
  set net [pin_net $tie L]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
global_connect

# Only the new cells are legalized: every other cell is locked and then given
# back its own status.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new cell lost or gained a pin, so it loses its wires and is
# routed again. That covers the old scan connection and read-back term too.
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 715 "[dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_revision_b.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# cells added, removed, resized and moved against revision A
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 721 "revision B: $added cells added, [llength $ties] removed, $resized resized, $moved moved"

# the router on the changed nets, in a process of its own, which writes
# eco_revision_b.odb
set attempts [route_eco eco_revision_b $reports/eco_revision_b_drc.rpt]
set report [open $reports/eco_revision_b_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
utl::info FLW 720 "$markers router markers after routing the revision B nets ($attempts routing attempts)"

# timing of the new paths and of the header loop on the extracted wires, from
# the routed layout
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/eco_revision_b_timing.log \
  flow/eco_revision_b_timing.tcl >@ stdout 2>@ stderr
