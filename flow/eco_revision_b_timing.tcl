set ::clock_tree_built 1
source flow/platform.tcl
read_stage eco_revision_b.odb
set block [ord::get_db_block]

# layers of the nets that the revision B routing drew again
set file [open $reports/eco_revision_b_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set layers [dict create]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::warn FLW 740 "$name has no wire after the revision B routing"
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getVia] getTechVia]
        }
        foreach via_box [$via getBoxes] {
          dict incr layers [[$via_box getTechLayer] getName]
        }
      } else {
        dict incr layers [[$shape cget -layer] getName]
      }
    }
  }
}
set text "[llength $names] nets routed again, on layers (shapes):"
foreach layer [lsort [dict keys $layers]] {
  append text " $layer ([dict get $layers $layer])"
}
utl::info FLW 741 $text
set file [open $reports/eco_revision_b_layers.txt w]
puts $file $text
close $file

# timing of the new paths and of the header loop on the extracted wires
set_cut_resistance
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/eco_revision_b.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_revision_b.spef
}
set data [get_pins -of_objects [get_nets regs.fill_enable_d] -filter "direction == input"]
set flop [get_cells -of_objects $data]
set timing $reports/eco_revision_b_timing.txt
report_checks -path_delay max -corner slow -to $data -format full_clock_expanded > $timing
report_checks -path_delay min -corner fast -to $data >> $timing
report_checks -path_delay max -corner slow -from $flop -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -from $flop >> $timing
report_checks -path_delay max -corner slow -through [get_nets all_ones_filler] -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -through [get_nets all_ones_filler] >> $timing
report_checks -path_delay max -corner slow -through [get_nets regs.read_bit8] -format full_clock_expanded >> $timing
report_checks -path_delay min -corner fast -through [get_nets regs.read_bit8] >> $timing
report_checks -path_delay max -corner slow -from [get_cells header_loop.offset*] -to [get_cells header_loop.offset*] \
  -format full_clock_expanded >> $timing
report_checks -path_delay max -corner slow -to [get_cells header_loop.offset*] >> $timing

# worst slack of each new path, for the run's log
foreach {label delay corner through} [list \
    "FILL_EN next state" max slow [get_nets regs.fill_enable_d] \
    "FILL_EN next state" min fast [get_nets regs.fill_enable_d] \
    "FILL_EN fan-out" max slow [get_nets regs.fill_enable_n] \
    "FILL_EN fan-out" min fast [get_nets regs.fill_enable_n] \
    "header loop enable" max slow [get_nets all_ones_filler] \
    "header loop enable" min fast [get_nets all_ones_filler] \
    "bit 8 read-back" max slow [get_nets regs.read_bit8] \
    "bit 8 read-back" min fast [get_nets regs.read_bit8]] {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $through] 0]
  utl::info FLW 742 [format "%s, %s at the %s corner: slack %.1f ps" $label \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -from [get_cells header_loop.offset*] \
  -to [get_cells header_loop.offset*]] 0]
utl::info FLW 743 [format "header loop offset, setup at the slow corner: slack %.1f ps" [get_property $path slack]]
report_corner_slack eco_revision_b
