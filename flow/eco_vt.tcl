set ::clock_tree_built 1
source flow/platform.tcl

# The ECO stage's last round, on its routed layout and that layout's own
# extraction: cells on the paths that still miss change flavour only (LVT and
# SLVT cells of one function share their outline and pins), so that no cell
# moves and no wire changes. Run 21's ECO stage left setup at -2.3 ps at SS,
# on a path through an LVT BUFx3 with 133 ps of delay, and hold at -1.0 ps at
# FF, into a memory's write data through an SLVT buffer that the stage's slew
# repair had added; its repairs had timed both on estimates.
set ::env(EXTRACT_STAGE) eco
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) -log $out/logs/extract_eco.log flow/extract.tcl \
  >@ stdout 2>@ stderr
read_stage eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
report_corner_slack eco_routed

set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)

# the other flavour of a cell, or "" where the kit or the flow has none
proc flavour {master_name from to} {
  if {![string match *_ASAP7_75t_$from $master_name]} {
    return ""
  }
  set other [string range $master_name 0 end-[string length $from]]$to
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# Paths under a slack, read from the timer's report: for each, the
# data-path cells in order, each with its master and delay. Clock cells,
# registers, gates and memories are left out.
proc paths_under {path_delay corner slack file} {
  report_checks -path_delay $path_delay -corner $corner -slack_max $slack -group_path_count 100 \
    -endpoint_path_count 1 -digits 2 > $file
  set stream [open $file]
  set paths {}
  set cells {}
  set in_path 0
  foreach line [split [read $stream] "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set cells {}
      set in_path 0
    } elseif {[regexp {clock network delay} $line] && $in_path == 0} {
      set in_path 1
    } elseif {[regexp {data arrival time} $line] && $in_path == 1} {
      lappend paths $cells
      set in_path 2
    } elseif {$in_path == 1 && [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay inst pin master]} {
      set sta_pin [sta::find_pin $inst/$pin]
      if {$sta_pin eq "" || $sta_pin eq "NULL"} {
        error "timing report names $inst/$pin, which is no pin"
      }
      set db_inst [[sta::sta_to_db_pin $sta_pin] getInst]
      if {[get_property $sta_pin direction] eq "output" && ![regexp {^(SDF|DFF|ICG|fakeram)} $master]
          && ![clock_driver $db_inst]} {
        lappend cells [list $db_inst $delay]
      }
    }
  }
  close $stream
  return $paths
}

# clock cells keep their flavour: the tree stays as built
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_slack {inst min_max} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]/[[$iterm getMTerm] getName]
      set worst [expr {min($worst, [get_property [sta::find_pin $name] slack_$min_max])}]
    }
  }
  return $worst
}

# Setup: along each endpoint's worst path under the margin, the LVT cell
# with the largest delay becomes SLVT while its output keeps the hold
# margin at FF, until the endpoint meets the margin.
set swaps 0
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  set paths [paths_under max slow $setup_margin $reports/eco_vt_setup_$round.txt]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach cells $paths {
    set best ""
    set best_delay -1
    foreach entry $cells {
      lassign $entry inst delay
      if {[flavour [[$inst getMaster] getName] L SL] ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      continue
    }
    set master [$best getMaster]
    $best swapMaster [$db findMaster [flavour [$master getName] L SL]]
    if {[output_slack $best min] < $hold_margin} {
      $best swapMaster $master
    } else {
      incr swaps
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 701 "setup: $swaps cells from LVT to SLVT"

# Hold: along each endpoint's path under the margin at FF, SLVT cells become
# LVT while their output keeps the setup margin at SS.
set swaps 0
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  set paths [paths_under min fast $hold_margin $reports/eco_vt_hold_$round.txt]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach cells $paths {
    foreach entry $cells {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set other [flavour [$master getName] SL L]
      if {$other eq ""} {
        continue
      }
      $inst swapMaster [$db findMaster $other]
      if {[output_slack $inst max] < $setup_margin} {
        $inst swapMaster $master
      } else {
        incr swaps
        incr changed
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 702 "hold: $swaps cells from SLVT to LVT"

# A hold path with no SLVT cell left gets an RVT inverter or buffer, the
# only RVT cells that the flow reads, in place of an LVT one: run 24 ended at
# -0.3 ps into a memory's address through LVT cells alone.
set swaps 0
for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
  set paths [paths_under min fast $hold_margin $reports/eco_vt_hold_rvt_$round.txt]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach cells $paths {
    foreach entry $cells {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set other [flavour [$master getName] L R]
      if {$other eq "" || [llength [get_lib_cells -quiet */$other]] == 0} {
        continue
      }
      $inst swapMaster [$db findMaster $other]
      if {[output_slack $inst max] < $setup_margin} {
        $inst swapMaster $master
      } else {
        incr swaps
        incr changed
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 703 "hold: $swaps cells from LVT to RVT"

# The timer of this session is not read again after the swaps: on run 21's
# layout it reported -503.1 ps of setup at SS after them, where a new session
# on the written layout and the same parasitics read +6.9 ps. The finishing
# stage reads the layout afresh.
write_db $out/eco_vt.odb
