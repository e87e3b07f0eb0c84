# the database escapes the brackets of flattened names
proc odb_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # synchronizer first stages and reset synchronizers, as synthesis marked them
  set excluded {}
  set file [open $::env(FLOW_OUT)/synth_scan_exclude.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      dict set excluded [odb_name $name] 1
    }
  }
  close $file

  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    if {[dict exists $excluded [$inst getName]]} {
      incr kept
      continue
    }
    # the scan flop has two more pins, so it replaces the flop under the same name
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 102 "$swapped flops swapped to scan flops, $kept synchronizer stages kept"
}

# clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A spare flop has its clock tied low until an ECO wires it in, and stays
# out of the chains until then.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc stitch_scan_chains {{order location}} {
  set block [ord::get_db_block]

  set core_clock [lindex $::env(SCAN_CLOCKS) 0]
  set fabric_clock [lindex $::env(SCAN_CLOCKS) 1]
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [tied_clock $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq $core_clock} {
      lappend core_flops $entry
    } elseif {$source eq $fabric_clock} {
      lappend fabric_flops $entry
    } else {
      utl::error FLW 103 "[$inst getName] is clocked from '$source', not from a scan clock"
    }
  }

  # core chains: equal bands from south to north, each run east and back west
  set chains {}
  set core_flops [lsort -integer -index 2 $core_flops]
  set count [llength $core_flops]
  set chain_count $::env(SCAN_CORE_CHAINS)
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  lappend chains [lsort -integer -index 2 $fabric_flops]

  if {$order eq "leaf"} {
    foreach entry [concat {*}$chains] {
      [[lindex $entry 0] findITerm SI] disconnect
    }
    set means {}
    foreach flops [list $core_flops $fabric_flops] {
      set total 0.0
      foreach entry $flops {
        set total [expr {$total + [get_property [flop_clock_pin [lindex $entry 0]] arrival_min_rise]}]
      }
      lappend means [expr {$total / max(1, [llength $flops])}]
    }
  }

  set index 0
  foreach band $chains {
    if {$order eq "leaf"} {
      set mean [lindex $means [expr {$index < $::env(SCAN_CORE_CHAINS) ? 0 : 1}]]
      set order_list [leaf_order $band [expr {$::env(SCAN_ENDS_AT_MEAN) ? $mean : ""}]]
    } else {
      set middle [expr {[llength $band] / 2}]
      set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
      set inward [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
      set order_list [concat $outward $inward]
    }

    if {$order eq "leaf"} {
      set previous [chain_head $index]
    } else {
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    }
    foreach entry $order_list {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The rtl ties scan_out low, so its tie cell or buffer may be left without
    # a load. A second stitch moves only the end of the chain, past any
    # buffers that repair put there.
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$order eq "leaf"} {
      set port_buffer [chain_tail_buffer $port]
      if {$port_buffer ne "NULL"} {
        $port_buffer disconnect
        $port_buffer connect $previous
      } else {
        $port disconnect
        $port connect $previous
      }
    } else {
      set tied [$port getNet]
      $port disconnect
      $port connect $previous
      set loads [llength [$tied getBTerms]]
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
      }
    }
    utl::info FLW 104 "scan chain $index: [llength $order_list] flops, ordered by $order"
    incr index
  }
}

# net that feeds a chain's first scan input, past any buffers
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# input pin of the buffer nearest the chain's last flop on the way to its
# scan output, or NULL
proc chain_tail_buffer {port} {
  set net [$port getNet]
  set input "NULL"
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  return $input
}

# Flops on one clock leaf follow each other, and the leaves are visited from
# the latest clock arrival at the fast corner to the earliest, so that a shift
# path never ends on a clock that arrives after its own.
proc flop_clock_pin {inst} {
  return [sta::find_pin [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]/CLK]
}

# With a mean arrival given, the chain starts and ends on the leaf nearest
# it, because its first and last flops are port registers, which must stay
# within 5% of the period of the mean: at 1.0 GHz the latest leaves, on the
# header loop's gated trees, arrive 52 to 56 ps after it. The two shift
# paths to and from that leaf then need hold buffers.
proc leaf_order {band {mean ""}} {
  set leaves [dict create]
  foreach entry $band {
    set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend leaves $clock_net $entry
  }
  set ranked {}
  dict for {clock_net entries} $leaves {
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [get_property [flop_clock_pin [lindex $entry 0]] arrival_min_rise]}]
    }
    lappend ranked [list [expr {$total / [llength $entries]}] [lsort -integer -index 1 $entries]]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set head {}
  set tail {}
  if {$mean ne ""} {
    set nearest 0
    for {set leaf 1} {$leaf < [llength $ranked]} {incr leaf} {
      if {abs([lindex $ranked $leaf 0] - $mean) < abs([lindex $ranked $nearest 0] - $mean)} {
        set nearest $leaf
      }
    }
    set entries [lindex $ranked $nearest 1]
    set ranked [lreplace $ranked $nearest $nearest]
    set head [lrange $entries 0 0]
    set tail [lrange $entries 1 end]
  }
  set order $head
  foreach leaf $ranked {
    lappend order {*}[lindex $leaf 1]
  }
  return [concat $order $tail]
}

# Stitching joins each scan port straight to its chain's end flop, past the
# port buffers, so every scan port without one gets a buffer beside its pin.
proc buffer_scan_ports {buffer_cell} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set net [$port getNet]
    set iterms [$net getITerms]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $micron}]]
    set base [string map {"\[" _ "\]" ""} $name]
    if {[$port getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
        -buffer_name ${base}_port_buffer -net_name ${base}_port
    } else {
      set driver ""
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[llength $iterms] == 1 && [string match BUF* $driver]} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [get_ports $name] -location $location \
        -buffer_name ${base}_port_buffer -net_name ${base}_port
    }
  }
}
