source flow/scan.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting SCAN_SHIFT_OUT $::env(FLOW_OUT)/scan_shift]
set netlist [setting SCAN_SHIFT_NETLIST $::env(FLOW_OUT)/final.v]
set fault [setting SCAN_SHIFT_FAULT ""]
set chain_count 9
file mkdir $out
if {![file exists $netlist]} {
  puts "SCAN-SHIFT FAIL: no netlist at $netlist"
  exit 1
}

# netlist on the kit's abstracts, which is all that the trace needs
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# loads of a net that continue a chain, through buffers and inverters
proc chain_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set stage [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $stage]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

# port behind a net, through buffers only
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# chains from scan_in to scan_out
set faults {}
set chains {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[tied_clock $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "$scan_flops scan flops, $spare_flops spare flops with a tied clock"

set enable_sources {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan_in port"
    lappend chains [list $chain 0 0]
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set end ""
  while {$length <= $scan_flops} {
    set next [chain_loads $net $inversions]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or breaks after $length flops ([llength $next] loads)"
      break
    }
    lassign [lindex $next 0] kind object inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    incr inversions

    set enable [[$object findITerm SE] getNet]
    if {![dict exists $enable_sources $enable]} {
      dict set enable_sources $enable [expr {$enable eq "NULL" ? "" : [source_port $enable]}]
    }
    if {[dict get $enable_sources $enable] ne "scan_en"} {
      lappend faults "[$object getName] takes its scan enable from '[dict get $enable_sources $enable]'"
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain ends at the unconnected output of [$object getName]"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$end'"
    set length 0
  }
  incr stitched $length
  lappend chains [list $chain $length $inversions]
}
if {$stitched != $scan_flops} {
  lappend faults "$stitched of $scan_flops scan flops on the chains"
}
foreach message $faults {
  puts "connection fault: $message"
}

# deliberate faults, to show that the simulation can fail
switch -- $fault {
  "" {}
  length {
    lset chains 0 1 [expr {[lindex $chains 0 1] + 1}]
  }
  inversion {
    lset chains 0 2 [expr {[lindex $chains 0 2] + 1}]
  }
  cut {
    # one SI pin in the middle of chain 0 is opened after the trace
    set net [[$block findBTerm "scan_in\[0\]"] getNet]
    for {set i 0} {$i < [lindex $chains 0 1] / 2} {incr i} {
      set flop [lindex [chain_loads $net 0] 0 1]
      set net [[$flop findITerm QN] getNet]
    }
    set flop [lindex [chain_loads $net 0] 0 1]
    puts "fault: SI of [$flop getName] opened"
    [$flop findITerm SI] disconnect
    set netlist $out/cut.v
    write_verilog $netlist
  }
  default {
    utl::error FLW 601 "unknown SCAN_SHIFT_FAULT '$fault'"
  }
}

set file [open $out/chains.txt w]
foreach entry $chains {
  puts $file [join $entry " "]
}
close $file

# Each kit cell of another threshold flavour is a wrapper around the kit's
# RVT model. Register outputs carry 50 ps, so that a clock edge that reaches
# two flops through trees of different depth cannot race the data in a
# simulation without delays.
set file [open $out/cells.v w]
puts $file "`timescale 1ns/1ps"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base]} {
    continue
  }
  set ports {}
  set declarations {}
  set connections {}
  set delays {}
  set register [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* $name]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend ports $pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend declarations "  output $pin;"
      if {$register} {
        lappend declarations "  wire ${pin}_cell;"
        lappend connections ".$pin\(${pin}_cell\)"
        lappend delays "  assign #0.05 $pin = ${pin}_cell;"
      } else {
        lappend connections ".$pin\($pin\)"
      }
    } else {
      lappend declarations "  input $pin;"
      lappend connections ".$pin\($pin\)"
    }
  }
  puts $file "module $name ([join $ports {, }]);"
  if {[llength $ports] > 0} {
    puts $file [join $declarations "\n"]
    puts $file "  ${base}_ASAP7_75t_R model ([join $connections {, }]);"
    if {[llength $delays] > 0} {
      puts $file [join $delays "\n"]
    }
  }
  puts $file "endmodule"
}
close $file

# simulation
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [concat tests/scan_shift_tb.sv $out/cells.v $netlist [lsort [glob rtl/sram/*.sv]] \
  [lsort [glob $models/asap7sc7p5t_*.v]]]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $out/scan_shift.vvp {*}$sources 2> $out/compile.log} message]} {
  puts [exec grep -v "sorry: ifnone" $out/compile.log]
  puts "SCAN-SHIFT FAIL: the bench and netlist do not compile in Icarus"
  exit 1
}
catch {exec vvp -n $out/scan_shift.vvp +chains=$out/chains.txt > $out/scan_shift.log 2>@1}
set file [open $out/scan_shift.log]
set lines {}
foreach line [split [string trim [read $file]] "\n"] {
  if {![string match {*$finish called*} $line]} {
    lappend lines $line
  }
}
close $file
puts [join $lines "\n"]

set result [lindex $lines end]
if {![string match "SCAN-SHIFT *" $result]} {
  puts "SCAN-SHIFT FAIL: the simulation ended without a result"
  exit 1
}
if {$result eq "SCAN-SHIFT PASS" && [llength $faults] > 0} {
  puts "SCAN-SHIFT FAIL: [llength $faults] connection faults"
  exit 1
}
exit [expr {$result ne "SCAN-SHIFT PASS"}]
