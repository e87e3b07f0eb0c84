source flow/platform.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
  read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] spare_reach]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 400000 400000]

# an empty block with a data input and a clock
set input [odb::dbNet_create $block reach_in]
odb::dbBTerm_create $input reach_in
set clock [odb::dbNet_create $block reach_clk]
odb::dbBTerm_create $clock reach_clk
ord::design_created
source $::env(KIT)/setRC.tcl
create_clock -period 1176 -name clk [get_ports reach_clk]
set_input_delay 0 -clock clk [get_ports reach_in]
set_input_transition 30 [get_ports reach_in]

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A BUFx2 and the flop that it feeds stand together; the spare stands at a
# Manhattan distance from both, so its path takes that distance twice.
proc path_delay {spare distance} {
  global block input clock
  set source [add_cell BUFx2_ASAP7_75t_L source 200000 200000]
  [$source findITerm A] connect $input
  set capture [add_cell DFFHQNx1_ASAP7_75t_L capture 200000 200000]
  [$capture findITerm CLK] connect $clock
  set near [odb::dbNet_create $block near]
  [$source findITerm Y] connect $near
  if {$spare eq ""} {
    [$capture findITerm D] connect $near
  } else {
    set offset [expr {int($distance * 500)}]
    set gate [add_cell $spare gate [expr {200000 + $offset}] [expr {200000 + $offset}]]
    set far [odb::dbNet_create $block far]
    set connected 0
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && !$connected} {
        $iterm connect $near
        set connected 1
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $far
      }
    }
    [$capture findITerm D] connect $far
  }
  estimate_parasitics -placement
  set delay [expr {-[get_property [find_timing_paths -to capture/D -path_delay max -corner slow] slack]}]
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  foreach name {near far} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return $delay
}

set direct [path_delay "" 0]
set distances {0 10 20 30 40 50 60 80 100}
set report [open $::reports/spare_reach.txt w]
puts $report "delay added by one spare at a Manhattan distance from its path, slow corner, placement estimate"
puts $report [format "%-22s %s" spare "distance (um): [join $distances { }]"]
set seen [dict create]
foreach entry $::env(SPARE_CELLS) {
  set master [lindex [split $entry :] 1]_ASAP7_75t_L
  if {[string match SDF* $master] || [dict exists $seen $master]} {
    continue
  }
  dict set seen $master 1
  set row {}
  foreach distance $distances {
    lappend row [format %5.1f [expr {[path_delay $master $distance] - $direct}]]
  }
  puts $report [format "%-22s %s" $master [join $row " "]]
  flush $report
}
close $report
