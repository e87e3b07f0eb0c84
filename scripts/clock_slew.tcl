proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One timer holds one mode, so each mode runs in a process of its own.
if {![info exists ::env(CLOCK_SLEW_SDC)]} {
  set failed 0
  foreach sdc [setting CLOCK_SLEW_MODES "constraints/func.sdc constraints/shift.sdc"] {
    set ::env(CLOCK_SLEW_SDC) $sdc
    if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(mode |  |limit |error|Error|\[ERROR)} $line] && ![string match "* measured" $line]} {
        puts $line
      }
    }
    if {![regexp -line {^mode \S+ measured$} $output]} {
      puts "mode [file rootname [file tail $sdc]]: the measurement did not finish"
      set failed 1
    }
  }
  puts [expr {$failed ? "CLOCK-SLEW FAIL" : "CLOCK-SLEW PASS"}]
  exit $failed
}

set ::clock_tree_built 1
set ::typical_corner 1
source flow/platform.tcl
set mode [file rootname [file tail $::env(CLOCK_SLEW_SDC)]]

# -clock_path limits as the SDC sets them, in seconds by clock
set clock_limits {}
rename sta::set_slew_limit_clk sta::set_slew_limit_clk_sdc
proc sta::set_slew_limit_clk {clock transitions path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [get_full_name $clock]
    if {![dict exists $::clock_limits $name] || $slew < [dict get $::clock_limits $name]} {
      dict set ::clock_limits $name $slew
    }
  }
  sta::set_slew_limit_clk_sdc $clock $transitions $path_type $min_max $slew
}

# final layout with its extracted parasitics, or a placement estimate before routing
read_db [setting CLOCK_SLEW_DB $out/final.odb]
if {[setting CLOCK_SLEW_PARASITICS spef] eq "placement"} {
  source $::env(KIT)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  puts "mode $mode: parasitics estimated from placement"
} else {
  foreach corner {slow typical fast} {
    read_spef -corner $corner [setting CLOCK_SLEW_SPEF $out/final.spef]
  }
}
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# deliberate fault, to show that the check can fail
if {[setting CLOCK_SLEW_FAULT ""] eq "limit"} {
  dict for {name limit} $clock_limits {
    dict set clock_limits $name [expr {$limit / 4}]
  }
}

set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[dict exists $clock_limits $name]} {
    puts [format "limit %s: %.1f ps on the clock paths of %s" $mode [expr {[dict get $clock_limits $name] * 1e12}] $name]
  } else {
    puts "limit $mode: the SDC sets no -clock_path limit for $name"
    set failed 1
  }
}

# every pin of the clock network: buffers, gates, register and macro clock pins
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  puts "mode $mode: no pin of the clock network found"
  set failed 1
}

foreach scene [sta::scenes] {
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $clock_pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $transition [list $scene] max 0 3])}]
      }
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {[dict exists $clock_limits $name]} {
        set value [expr {[dict get $clock_limits $name] * 1e12}]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list [get_full_name $pin] $slew $limit]
    }
  }
  puts [format "mode %s, corner %s: worst clock slew %.1f ps at %s, %d of %d pins over the limit" \
    $mode $scene $worst $worst_pin [llength $over] [llength $clock_pins]]
  foreach entry [lsort -real -decreasing -index 1 $over] {
    lassign $entry name slew limit
    puts [format "  %-60s %7.1f ps over %.1f ps" $name $slew $limit]
  }
  if {[llength $over] > 0} {
    set failed 1
  }
}

puts "mode $mode measured"
exit $failed
