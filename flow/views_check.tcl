suppress_message STA 1212
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set failures 0

proc check {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# every view present and non-empty
foreach name [list $top.gds $top.lef $top.v ${top}_ss.spef ${top}_tt.spef ${top}_ff.spef \
    ${top}_ss.lib ${top}_tt.lib ${top}_ff.lib ${top}_func.sdc ${top}_shift.sdc ${top}_model.sdc] {
  set path $views/$name
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  check $name {$size > 0} "$size bytes"
}
if {$failures > 0} {
  exit 1
}

# netlist against the kit's views, with both mode SDCs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_verilog $views/$top.v
set linked [expr {![catch {link_design $top} message]}]
check netlist {$linked} [expr {$linked ? "[llength [get_cells *]] instances, [llength [get_ports *]] ports" : $message}]
if {!$linked} {
  exit 1
}
set ports [llength [get_ports *]]
foreach mode {func shift} {
  set read [expr {![catch {read_sdc $views/${top}_$mode.sdc} message]}]
  check ${top}_$mode.sdc {$read} [expr {$read ? "[llength [all_clocks]] clocks" : $message}]
}

# abstract, with a pin for every port of the netlist
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  check abstract 0 "no macro $top in $top.lef"
} else {
  set missing 0
  foreach port [get_ports *] {
    if {[$master findMTerm [get_name $port]] eq "NULL"} {
      incr missing
    }
  }
  set pins [llength [$master getMTerms]]
  set blocked [llength [$master getObstructions]]
  check abstract {$missing == 0 && $pins == $ports + 2 && $blocked > 0} \
    "$pins pins ($ports signals and two supplies), $missing ports without a pin, $blocked obstructions"
}

# timing models, with a pin for every port of the netlist
foreach corner {ss tt ff} {
  set library ${top}_$corner
  if {[catch {read_liberty $views/$library.lib} message]} {
    check $library.lib 0 $message
    continue
  }
  set cell [get_lib_cells $library/$top]
  set missing 0
  foreach port [get_ports *] {
    if {[llength [get_lib_pins -quiet $library/$top/[get_name $port]]] == 0} {
      incr missing
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  check $library.lib {$missing == 0 && $arcs > 0} "$arcs arc sets, $missing ports without a pin"
}

exit [expr {$failures > 0}]
