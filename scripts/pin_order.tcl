proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

read_db [setting PIN_ORDER_DB $::env(FLOW_OUT)/final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set folder [setting PIN_ORDER_DIR doc]

# pattern, edge, file suffix and pin count of each owner (interface manual, Ports)
set groups [setting PIN_ORDER_GROUPS {rb_* east rb 100 me_* south me 267}]

proc edge_of {box} {
  global die
  if {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

set failed 0
foreach {pattern edge suffix count} $groups {
  set rows {}
  set errors 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      puts "FAIL $name: no placed pin"
      incr errors
      continue
    }
    set box [lindex $boxes 0]
    set side [edge_of $box]
    if {$side ne $edge} {
      puts "FAIL $name: on the $side edge, not $edge"
      incr errors
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [list $name $side [[$box getTechLayer] getName] $x $y]
  }
  if {[llength $rows] != $count} {
    puts "FAIL $pattern: [llength $rows] pins, $count expected"
    incr errors
  }
  if {$errors > 0} {
    puts "FAIL $pattern: pin_order_$suffix.csv not written"
    set failed 1
    continue
  }

  # east and west count from the south end, north and south from the west end
  set along [expr {$edge in {east west} ? 4 : 3}]
  set file [open $folder/pin_order_$suffix.csv w]
  puts $file "# generated from the final layout by scripts/pin_order.tcl (make pin-order FLOW_OUT=<flow folder>), not to be edited"
  puts $file "pin,edge,order,layer,x_um,y_um"
  set order 0
  foreach row [lsort -real -index $along $rows] {
    lassign $row name side layer x y
    puts $file [format "%s,%s,%d,%s,%.3f,%.3f" $name $side [incr order] $layer $x $y]
  }
  close $file
  puts "PASS $pattern: $count pins on the $edge edge, written to $folder/pin_order_$suffix.csv"
}

exit $failed
