source flow/platform.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] clock_reach]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 400000 400000]

# an empty block with one input port, whose transition is the slew target
set input [odb::dbNet_create $block reach_in]
odb::dbBTerm_create $input reach_in
ord::design_created
source $::env(KIT)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_input_transition $::env(CLOCK_SLEW_TARGET) [get_ports reach_in]

# Loads stand at the corners of a square whose half perimeter is the span,
# centred on the driver, and then at random inside it.
proc worst_slew {driver_master load_master count span} {
  global db block input
  set centre 200000
  set driver [odb::dbInst_create $block [$db findMaster $driver_master] driver]
  $driver setLocation $centre $centre
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $input
  set net [odb::dbNet_create $block reach]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  set half [expr {int($span * 250)}]
  set seed 12345
  set loads {}
  for {set i 0} {$i < $count} {incr i} {
    if {$i < 4} {
      set x [expr {$centre + ($i % 2 ? $half : -$half)}]
      set y [expr {$centre + ($i / 2 ? $half : -$half)}]
    } else {
      set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
      set x [expr {$centre - $half + $seed % (2 * $half + 1)}]
      set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
      set y [expr {$centre - $half + $seed % (2 * $half + 1)}]
    }
    set load [odb::dbInst_create $block [$db findMaster $load_master] load$i]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    set pin [expr {[string match ICG* $load_master] ? "CLK" : "A"}]
    [$load findITerm $pin] connect $net
    lappend loads load$i/$pin
  }
  estimate_parasitics -placement
  set worst 0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  return $worst
}

set spans {10 20 30 40 50 60 70 80 90 100 110 120}
set report [open $::reports/clock_reach.txt w]
puts $report "largest load count within $::env(CLOCK_SLEW_TARGET) ps at the slow corner, placement estimate on $::env(CLOCK_WIRE_LAYER)"
puts $report [format "%-22s %-22s %s" driver load "span (um): [join $spans { }]"]
foreach driver_master {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  foreach load_master {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L} {
    set row {}
    foreach span $spans {
      set largest 0
      for {set count 1} {$count <= 24} {incr count} {
        if {[worst_slew $driver_master $load_master $count $span] > $::env(CLOCK_SLEW_TARGET)} {
          break
        }
        set largest $count
      }
      lappend row [format %3d $largest]
    }
    puts $report [format "%-22s %-22s %s" $driver_master $load_master [join $row " "]]
    flush $report
  }
}
close $report
