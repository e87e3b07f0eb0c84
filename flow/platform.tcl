set_thread_count $::env(FLOW_THREADS)

set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# the kit's Liberty has arcs from output pins, which the timer ignores
suppress_message STA 1212

# slow and fast corners, macros by their only (typical) view in both; a
# script that measures every corner sets ::typical_corner for the third
if {[info exists ::typical_corner]} {
  define_corners slow typical fast
  foreach lib $::env(LIB_TYPICAL) {
    read_liberty -corner typical $lib
  }
} else {
  define_corners slow fast
}
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

# stages after the clock tree set ::clock_tree_built first, so that the port
# budgets count from the built tree
proc read_stage {odb} {
  read_db $::out/$odb
  read_sdc $::env(FLOW_SDC)
  source $::env(KIT)/setRC.tcl
  set_dont_use $::env(DONT_USE)

  # The kit estimates clock wires at 51 ohm/um, while the tree is routed on M5
  # and above at about 19.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Repair buffers join no group, so a buffer or inverter whose every pin meets
# the fence's cells is added to it before legalization, or it would be
# legalized outside the fence.
proc join_fence {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set members {}
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && ![dict exists $members [$other getInst]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        dict set members $inst 1
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 301 "$joined repair cells joined the $name fence"
}

# setup at the slow corner and hold at the fast one, for the stage's report
proc report_corner_slack {stage} {
  set text [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner; hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
    $stage [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
  utl::info FLW 501 $text
  set file [open $::reports/${stage}_slack.txt w]
  puts $file $text
  close $file
}

# worst slew at a clock tree pin (buffers, gates and clock pins), which the
# slow corner sets, and the hold buffers so far
proc report_clock_slew {stage} {
  set block [ord::get_db_block]
  set worst 0
  set where ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set slew [get_property [sta::find_pin $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
  }
  set hold 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  set text [format "%s: worst clock slew %.1f ps at %s; %d hold buffers" $stage $worst $where $hold]
  utl::info FLW 502 $text
  set file [open $::reports/${stage}_clock.txt w]
  puts $file $text
  close $file
}

# The technology LEF gives the cuts no resistance, so they take the kit's
# via figures (kilohms in its RC settings) before extraction, as the
# sign-off extraction does.
proc set_cut_resistance {} {
  set settings [open $::env(KIT)/setRC.tcl]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000}]
    }
  }
  close $settings
}

# The router cuts a wire where it crosses the edge of one of its tiles, which
# lie on the global routing grid, and leaves the cut end unextended. When the
# router runs again on the layout, a cut end on a pin of its own net puts that
# pin in the tile on the end's side, and the router stops (DRT-1231) if the pin
# has no access point in that tile, as on the M2 scan enable pin of
# header_loop.slot[1].data[68] in run 22 (cut at x = 103.74 um). Nets with
# such an end are routed again from their guides.
proc clear_cut_pin_wires {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y [dict create]
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # unextended segment ends on a grid line
    set ends {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      set start [$path cget -point]
      set start_x [$start x]
      set start_y [$start y]
      while {[$iterator getNextShape $shape]} {
        set end [$shape cget -point]
        set end_x [$end x]
        set end_y [$end y]
        set box [$shape cget -shape]
        if {![$box isVia]} {
          set layer [[$shape cget -layer] getName]
          foreach {x y} [list $start_x $start_y $end_x $end_y] {
            if {($start_y == $end_y && $start_x != $end_x && ($x == [$box xMin] || $x == [$box xMax])
                 && [dict exists $grid_x $x])
                || ($start_x == $end_x && $start_y != $end_y && ($y == [$box yMin] || $y == [$box yMax])
                    && [dict exists $grid_y $y])} {
              lappend ends [list $layer $x $y]
            }
          }
        }
        set start_x $end_x
        set start_y $end_y
      }
    }
    if {$ends eq {}} {
      continue
    }

    # pin shapes of the net
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins {*}[$iterm getGeometries]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          lappend pins [list [$pin_box getTechLayer] $pin_box]
        }
      }
    }
    set on_pin 0
    foreach pin $pins {
      lassign $pin pin_layer rect
      foreach cut $ends {
        lassign $cut layer x y
        if {[$pin_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Detailed routing of an ECO's changed nets, in a process of its own
# (flow/eco_route.tcl) that reads the legalized layout and writes the routed
# one. Should the router still stop on a pin without an access point
# (DRT-1231), the nets of that pin's cell lose their wires too, and the router
# runs again, up to ECO_ROUTE_ATTEMPTS times. A stopped router leaves its
# process unfit to run again, hence the process of its own.
proc route_eco {name drc} {
  set block [ord::get_db_block]
  utl::info FLW 610 "[clear_cut_pin_wires] nets with a wire cut on a pin of their own are routed again"
  for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    write_db $::out/${name}_placed.odb
    set log $::out/logs/${name}_route_$attempt.log
    set ::env(ECO_ROUTE_IN) ${name}_placed.odb
    set ::env(ECO_ROUTE_OUT) $name.odb
    set ::env(ECO_ROUTE_DRC) $drc
    if {![catch {exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $log flow/eco_route.tcl \
                   >@ stdout 2>@ stderr} message]} {
      return $attempt
    }
    set text [read [set file [open $log]]]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "the ECO router stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "the ECO router stopped on $inst_name/$pin_name, which the layout does not hold"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 606 "routing attempt $attempt stopped without access to $inst_name/$pin_name; $cleared nets of that cell are routed again"
  }
  error "the ECO router stopped in all $::env(ECO_ROUTE_ATTEMPTS) attempts"
}
