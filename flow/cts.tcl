source flow/platform.tcl
source flow/scan.tcl
read_stage placed.odb

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# loads by location in groups of at most the given size and span (um),
# seeded far apart
proc cluster_loads {loads size span {least 2}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count [expr {max($least, ([llength $loads] + $size - 1) / $size, int(ceil($extent / $span)))}]
  set count [expr {min($count, [llength $loads])}]
  set centres [list [lrange [lindex $loads 0] 1 2]]
  while {[llength $centres] < $count} {
    set farthest ""
    set best -1
    foreach load $loads {
      lassign $load pin x y
      set nearest 1e18
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      if {$nearest > $best} {
        set best $nearest
        set farthest [list $x $y]
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load pin x y
      set index 0
      set best 1e18
      for {set i 0} {$i < $count} {incr i} {
        set distance [expr {abs($x - [lindex $centres $i 0]) + abs($y - [lindex $centres $i 1])}]
        if {$distance < $best} {
          set best $distance
          set index $i
        }
      }
      lset groups $index [concat [lindex $groups $index] [list $load]]
    }
    set centres {}
    set kept {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      lappend kept $group
    }
    set count [llength $centres]
  }
  return [lmap group $kept centre $centres {list $centre $group}]
}

# A clock gate whose registers spread wider than the split span is cloned
# for each group of them, and each copy stands at its group's centre, so that
# no gated tree spans the die: the registers of one tracker lie 140 um apart,
# and run 17's gated trees missed the clock slew limit by up to 66 ps there.
# Gates are split by spread alone, since each copy lengthens the enable net:
# the header loop's slot enables missed setup by 167 ps when the slot gates
# were also split by count. The fenced gates (about 120 um) stay whole for
# the same reason.
# A memory's own clock gate drives its clock pin alone and is left to the
# memories' step below.
proc memory_gate {inst} {
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [memory_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] placed x y
      lappend loads [list "" $x $y $load]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set span [expr {[$inst getGroup] eq "NULL" ? $::env(GATE_SPLIT_SPAN) : 1e9}]
  set first 1
  foreach entry [cluster_loads $loads [llength $loads] $span 1] {
    lassign $entry centre group
    if {$first} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split[incr clones]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$gated getName]_split$clones]
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}$centre
    $clone setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $clone
    }
  }
}
utl::info FLW 409 "$clones clock gate copies for groups of registers"
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)

# The tree builder puts the memories on a tree of their own, clocked well
# before their registers. Their clock gates are left out of the tree and
# joined to it afterwards, each beside its memory's clock pin. A memory
# without a gate is joined on a leaf driver of its own.
set memory_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_iterm [$inst findITerm clk]
    set gate "NULL"
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne "NULL"} {
      dict set memory_gates [$inst getName] $gate
      [$gate findITerm CLK] disconnect
    } else {
      $clock_iterm disconnect
    }
  }
}

# clock tree
# With insertion-delay handling on, the tree builder puts the clock gates on a
# tree of their own, forks the registers onto a second net, and then delays
# that net's root to match the gated branches: in run 18 a chain of its delay
# buffers drove the register tree, whose first clone then read 370 ps of
# slew, and the register tree arrived up to 196 ps after the gated trees of
# the header loop. CTS_INSERTION_DELAY = 0 builds one tree with the gates
# among its sinks; the gated branches are then balanced below.
set tree_options {}
if {!$::env(CTS_INSERTION_DELAY)} {
  lappend tree_options -no_insertion_delay
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -sink_clustering_buffer $::env(CTS_BUFFER) \
  -repair_clock_nets -apply_ndr none {*}$tree_options

# The sign-off driver on a clock port cannot drive the wire to a root buffer
# at the centre within the clock slew limit, so a small buffer beside each
# clock pin, and a large one after it, drive the trunk.
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $micron), [$core xMax] - 3 * $micron)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $micron), [$core yMax] - $micron)}]
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net $port -buffer_name ${port}_trunk_driver \
    -net_name ${port}_trunk -location $location
  insert_buffer -buffer_cell $::env(CLOCK_INPUT_BUFFER) -net $port -buffer_name ${port}_input \
    -net_name ${port}_input -location $location
}
foreach net [$block getNets] {
  if {[string match *_trunk* [$net getName]] || [string match *_input* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Clock cells inside the fence join it, or legalization moves them out of it:
# the gated trees of the header loop arrived 60 ps late so. A clock cell that
# repair placed outside the fence leaves it, as legalization may not reach
# the fence from there (a clone failed the region check so).
proc settle_fence {} {
  set block [ord::get_db_block]
  set fence [$block findGroup header_loop]
  set fence_box [lindex [[$fence getRegion] getBoundaries] 0]
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$fence_box xMin] && $x < [$fence_box xMax] && $y >= [$fence_box yMin] && $y < [$fence_box yMax]}]
    if {$inside && [$inst getGroup] eq "NULL"} {
      $fence addInst $inst
      incr joined
    } elseif {!$inside && [$inst getGroup] eq $fence} {
      $fence removeInst $inst
      incr left
    }
  }
  utl::info FLW 404 "$joined clock cells joined the header_loop fence, $left left it"
}
settle_fence

# leaf drivers of the memories, beside the other leaves of their region
proc is_leaf_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}
# A leaf behind a clock gate is no clock for a memory.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [is_leaf_driver $inst]} {
    lappend leaves $inst
  }
}
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set partner ""
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] && [$other getOrient] eq "R0"
          && [[$other getBBox] yMin] == [[$inst getBBox] yMin]
          && [[$other getBBox] xMin] > [[$inst getBBox] xMax]
          && [[$other getBBox] xMin] - [[$inst getBBox] xMax] < 20 * [$block getDbUnitsPerMicron]} {
        set partner $other
      }
    }
    lappend pairs [concat $inst $partner]
  }
}
# The clock pin of a memory loads 25 fF, so each memory gets its own driver
# beside that pin, outside the halo. It joins the net that feeds the nearest
# leaf buffers, where a memory with a clock gate gets the gate ahead of it.
# No gate of the kit drives 25 fF within the slew limit at SS with an enable
# setup that the memories' enables meet.
set leaf_master [$db findMaster $::env(CTS_BUFFER)]
set micron [$block getDbUnitsPerMicron]
set index 0
set gated_memories 0
set memory_gate_nets {}
foreach macro [concat {*}$pairs] {
  set box [$macro getBBox]
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set left [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
  if {$left} {
    set x [expr {[$box xMin] - ($::env(MACRO_HALO) + 2) * $micron}]
  } else {
    set x [expr {[$box xMax] + ($::env(MACRO_HALO) + 1) * $micron}]
  }
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best && [clock_source [$leaf findITerm A]] eq "clk" && ![behind_gate [$leaf findITerm A]]} {
      set best $distance
      set nearest $leaf
    }
  }
  set driver [odb::dbInst_create $block $leaf_master clkbuf_memory_$index]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$macro findITerm clk] disconnect
  [$macro findITerm clk] connect $net
  if {[dict exists $memory_gates [$macro getName]]} {
    set gate [dict get $memory_gates [$macro getName]]
    set gate_x [expr {$left ? $x - [[$gate getMaster] getWidth] : $x + [[$driver getMaster] getWidth]}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    [$driver findITerm A] connect $gated
    lappend memory_gate_nets [$gated getName]
    incr gated_memories
  } else {
    [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  }
  incr index
}
utl::info FLW 401 "$gated_memories memory clock gates and $index memory leaf drivers beside [llength $leaves] register leaves"

# clock slew repair
proc clock_pin_name {iterm} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The tree builder's dummy loads include CKINVDC inverters.
proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]
}

# the tree builder's dummy loads stay on their nets
proc dummy_load {inst} {
  if {![clock_cell $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A leaf buffer whose registers lie far apart is cloned on its own input net,
# up to the clone rounds, one clone for each group of registers, so that they
# keep the level of the others: an extra buffer level on part of a tree cost
# 50 ps of skew. Only a leaf fed by a buffer or a clock gate is cloned. The
# trunk gets repeaters instead. Other drivers over the target are sized up.
# BUFx24 is left out: its slew at the same load is hardly better than that of
# BUFx16f, at a larger input.
proc clone_clock_driver {driver loads} {
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set first 1
  dict incr ::clock_cloned [$driver getName]
  set count [dict get $::clock_cloned [$driver getName]]
  foreach entry [cluster_loads $loads $::env(CLOCK_SPLIT_SIZE) $::env(CLOCK_SPLIT_SPAN)] {
    lassign $entry centre group
    if {$first} {
      $driver setLocation {*}$centre
      set first 0
      continue
    }
    set index [incr ::clock_clones]
    set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_clone_$index]
    dict set ::clock_cloned clkbuf_clone_$index $count
    $clone setLocation {*}$centre
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $net
    }
    set group_name [$driver getGroup]
    if {$group_name ne "NULL"} {
      $group_name addInst $clone
    }
  }
}

# The trunk from a clock pin to the tree's roots is long, so it gets a
# repeater halfway to its loads, which delays every register alike.
proc insert_trunk_repeater {net driver loads} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set load_x 0
  set load_y 0
  foreach load $loads {
    incr load_x [lindex $load 1]
    incr load_y [lindex $load 2]
  }
  set x [expr {($x + $load_x / [llength $loads]) / 2.0 / $micron}]
  set y [expr {($y + $load_y / [llength $loads]) / 2.0 / $micron}]
  set index [incr ::clock_clones]
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$net getName] -buffer_name clock_trunk_repeater_$index \
    -net_name [$net getName]_repeated -location [list $x $y]
  foreach other [[ord::get_db_block] getNets] {
    if {[string match *_trunk*_repeated* [$other getName]]} {
      $other setSigType CLOCK
    }
  }
}

# A dummy load that legalization left far from its driver only loads the
# net: run 17's worst tree pin (200 ps) was one 67 um away. Such loads are
# removed, and again after the repair has moved drivers to their loads.
proc remove_far_dummy_loads {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![dummy_load $inst]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$input getAvgXY] placed x y
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] placed driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CLOCK_SPLIT_SPAN) / 2 * [$block getDbUnitsPerMicron]} {
          odb::dbInst_destroy $inst
          incr removed
        }
        break
      }
    }
  }
  utl::info FLW 407 "$removed far dummy loads removed"
}
remove_far_dummy_loads

# The level above the leaves is built to the reach of one buffer: every net
# that drives leaf buffers gets a buffer at the centre of each group of them,
# so that every register and memory sits the same number of levels deep, and
# the repair below clones no driver above the leaves, whose clones had loaded
# the upper nets of run 22's tree with up to 16 buffers over 118 um.
proc drives_sinks {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![clock_cell [$load getInst]]} {
      return 1
    }
  }
  return 0
}

set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *_trunk* [$net getName]] || [$net getName] in $memory_gate_nets} {
    continue
  }
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [drives_sinks [$iterm getInst]]} {
      lassign [$iterm getAvgXY] placed x y
      lappend loads [list "" $x $y $iterm]
    }
  }
  if {$driver ne "NULL" && [llength $loads] > 0} {
    lappend upper [list $net $driver $loads]
  }
}
set ::clock_clones 0
set group_master [$db findMaster $::env(CTS_BUFFER)]
foreach entry $upper {
  lassign $entry net driver loads
  foreach group_entry [cluster_loads $loads $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN) 1] {
    lassign $group_entry centre group
    set index [incr ::clock_clones]
    set buffer [odb::dbInst_create $block $group_master clkbuf_level_$index]
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set level_net [odb::dbNet_create $block clknet_level_$index]
    $level_net setSigType CLOCK
    [$buffer findITerm Y] connect $level_net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $level_net
    }
    if {[$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $buffer
    }
  }
}
utl::info FLW 412 "[llength $upper] nets above the leaves, $::clock_clones group buffers"
settle_fence

set ::clock_cloned [dict create]
set ::clock_moved [dict create]
set ::clock_trunk_repeaters {}
set larger_buffer [dict create BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set larger_gate [dict create ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
for {set pass 1} {$pass <= $::env(CLOCK_REPAIR_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set repairs [dict create cloned 0 sized 0 repeated 0 moved 0 left 0 waiting 0]
  set over {}
  set clones {}
  set swaps {}
  set worst_of [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set worst 0
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [clock_pin_name $iterm]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set inst [$iterm getInst]
      if {[dummy_load $inst]} {
        continue
      }
      if {[clock_cell $inst]} {
        set leaf 0
      }
      lassign [$iterm getAvgXY] placed x y
      lappend loads [list $pin $x $y $iterm]
    }
    if {$worst <= $::env(CLOCK_SLEW_TARGET) || $driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    # A driver whose own input is over the target waits for its net's repair.
    set driver_input [$driver findITerm A]
    if {$driver_input eq "NULL"} {
      set driver_input [$driver findITerm CLK]
    }
    if {$driver_input ne "NULL"
        && [get_property [sta::find_pin [clock_pin_name $driver_input]] slew_max] > $::env(CLOCK_SLEW_TARGET)} {
      dict incr repairs waiting
      continue
    }
    dict set worst_of $net $worst
    lappend over [list $net $driver $loads $leaf]
  }
  foreach entry $over {
    lassign $entry net driver loads leaf
    set master [[$driver getMaster] getName]
    lassign [$driver getLocation] driver_x driver_y
    set reach 0
    foreach load $loads {
      set reach [expr {max($reach, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
    }
    set input "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set input [[$driver findITerm A] getNet]
    }
    set parent_master ""
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent_master [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    set port [lindex [split [$net getName] _] 0]
    set centre_x 0
    set centre_y 0
    foreach load $loads {
      incr centre_x [lindex $load 1]
      incr centre_y [lindex $load 2]
    }
    set centre_x [expr {$centre_x / [llength $loads]}]
    set centre_y [expr {$centre_y / [llength $loads]}]
    set offset [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {[string match *_trunk* [$net getName]] && [llength [lsearch -all $::clock_trunk_repeaters $port]] < 3} {
      lappend ::clock_trunk_repeaters $port
      insert_trunk_repeater $net $driver $loads
      dict incr repairs repeated
    } elseif {[string match BUF* $master] && $offset > $::env(CLOCK_SPLIT_SPAN) / 4 * $micron
              && [$driver getPlacementStatus] eq "PLACED" && ![dict exists $::clock_moved [$driver getName]]} {
      # A driver away from its loads moves to their centre first, once: the
      # leaf of run 17's worst register pins stood 30 um from them.
      $driver setLocation $centre_x $centre_y
      dict set ::clock_moved [$driver getName] 1
      dict incr repairs moved

      # A group buffer that feeds this driver alone moves with it, or the
      # move leaves a long wire on the group's net: 63 um and 59.6 ps on the
      # routed trial of run 23's record.
      set feed [[$driver findITerm A] getNet]
      set feed_driver "NULL"
      set feed_loads 0
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set feed_driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr feed_loads
        }
      }
      if {$feed_loads == 1 && $feed_driver ne "NULL" && [string match clkbuf_level_* [$feed_driver getName]]} {
        $feed_driver setLocation $centre_x $centre_y
      }
    } elseif {[string match ICG* $master] && [dict exists $larger_gate $master]} {
      lappend swaps [list $driver [dict get $larger_gate $master]]
      dict incr repairs sized
    } elseif {$leaf && [llength $loads] > 1 && [string match BUF* $master] && [regexp {^(BUF|ICG)} $parent_master]
              && ($reach >= $::env(CLOCK_UPSIZE_REACH) * $micron || ![dict exists $larger_buffer $master])
              && (![dict exists $::clock_cloned [$driver getName]] || [dict get $::clock_cloned [$driver getName]] < $::env(CLOCK_CLONE_ROUNDS))
              && ![string match *_trunk* [$net getName]]} {
      lappend clones [list $driver $loads]
      dict incr repairs cloned
    } elseif {[dict exists $larger_buffer $master]} {
      lappend swaps [list $driver [dict get $larger_buffer $master]]
      dict incr repairs sized
    } else {
      dict incr repairs left
      utl::warn FLW 405 "clock net [$net getName] over the slew target with no repair left"
    }
  }
  # Direct edits follow the trunk buffers, and the estimate is renewed after
  # them, or the estimator stops legalization and buffering (EST-0104).
  foreach entry $swaps {
    lassign $entry driver master
    $driver swapMaster [$db findMaster $master]
  }
  foreach entry $clones {
    clone_clock_driver {*}$entry
  }
  settle_fence
  estimate_parasitics -placement
  utl::info FLW 403 "clock slew pass $pass: [dict get $repairs cloned] drivers cloned,\
 [dict get $repairs sized] sized up, [dict get $repairs moved] drivers moved,\
 [dict get $repairs repeated] trunk repeaters, [dict get $repairs waiting] waiting,\
 [dict get $repairs left] left over"
  detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
  if {[dict get $repairs cloned] + [dict get $repairs sized] + [dict get $repairs repeated] + [dict get $repairs moved] == 0} {
    break
  }
}

# A register far from its leaf driver while a leaf of the same tree and
# depth stands near it moves to that leaf: the tree builder's assignment left
# fetcher.tracker[1].line_address[1] 50 um from its leaf driver with another
# leaf of its gate 4 um away, and the routed net read 62.3 ps of clock slew at
# TT in run 28, above the 60 ps limit, although the placement estimate stayed
# under the repair target. A tree is the net behind a clock gate or a clock
# port, and the depth the number of buffers below it, so a moved register
# keeps its gate and its number of levels.
proc leaf_tree {driver} {
  set depth 0
  set inst $driver
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "[$net getName]:$depth"
    }
    set upper "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$upper getMaster] getName]]} {
      return "[$net getName]:$depth"
    }
    if {![string match BUF* [[$upper getMaster] getName]]} {
      return ""
    }
    incr depth
    set inst $upper
  }
}

proc move_far_registers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_LEAF_REACH) * $micron}]
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      set tree [leaf_tree $inst]
      if {$tree ne ""} {
        dict lappend trees $tree [list $inst $registers]
      }
    }
  }
  set moved 0
  set worst 0
  dict for {tree leaves} $trees {
    foreach entry $leaves {
      lassign $entry driver registers
      lassign [$driver getLocation] driver_x driver_y
      set left [llength $registers]
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $reach || $left == 1} {
          continue
        }
        set nearest "NULL"
        set best [expr {$distance / 2}]
        foreach other $leaves {
          set candidate [lindex $other 0]
          lassign [$candidate getLocation] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best} {
            set best $other_distance
            set nearest $candidate
          }
        }
        if {$nearest ne "NULL"} {
          $iterm disconnect
          $iterm connect [[$nearest findITerm Y] getNet]
          incr moved
          incr left -1
          set worst [expr {max($worst, $distance)}]
        }
      }
    }
  }
  utl::info FLW 413 [format "%d registers moved to a nearer leaf of their tree, the farthest from %.1f um" \
    $moved [expr {double($worst) / $micron}]]
}
move_far_registers

remove_far_dummy_loads

# gated branches against the ungated tree
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta::find_pin [clock_pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# A gate whose registers are early by more than the tolerance gets a buffer
# before its clock pin, a round at a time. One that is late by more than a
# buffer level's delay takes its clock from the level above, a level a round.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "clk"} {
    lappend gates $inst
  }
}
# A gate raised onto a net whose loads then span more than the raise span
# would take that net past the reach of its driver (run 22's clknet_2_3_0_clk,
# seven raised gates over 118 um, read 121 ps routed), so it stays a level
# lower and arrives late instead. With CLOCK_RAISE_SPAN_DRIVER the span
# counts the net's driver too: the 1.0 GHz grade's first tree raised the AXI
# capture gate 109 um from its new driver, and its clock pin read 80.4 ps.
proc load_span {net extra} {
  set xs {}
  set ys {}
  foreach iterm [concat [$net getITerms] [list $extra]] {
    if {[$iterm isInputSignal] || $::env(CLOCK_RAISE_SPAN_DRIVER)} {
      lassign [$iterm getAvgXY] placed x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc balance_gates {} {
  global block gates micron
  for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set ungated [mean_arrival [tree_sinks [[$block findBTerm clk] getNet]]]
    set delayed 0
    set moved 0
    set kept 0
    set raised {}
    foreach gate $gates {
      set offset [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $ungated}]
      set clock_net [[$gate findITerm CLK] getNet]
      if {$offset < -$::env(CLOCK_BALANCE_TOLERANCE)} {
        lassign [$gate getLocation] x y
        set index [incr ::clock_clones]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$clock_net getName] \
          -load_pins [list [sta::find_pin [clock_pin_name [$gate findITerm CLK]]]] \
          -buffer_name clkdelay_$index -net_name clknet_delay_$index -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        incr delayed
      } elseif {$offset > $::env(CLOCK_LEVEL_DELAY)} {
        lappend raised $gate
      }
    }
    foreach net [$block getNets] {
      if {[string match clknet_delay_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    foreach gate $raised {
      set clock_pin [$gate findITerm CLK]
      set driver "NULL"
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getBTerms]] == 0 && ![string match *_trunk* [$upper getName]]} {
          if {[load_span $upper $clock_pin] > $::env(CLOCK_RAISE_SPAN)} {
            incr kept
            continue
          }
          $clock_pin disconnect
          $clock_pin connect $upper
          incr moved
        }
      }
    }
    utl::info FLW 406 "clock balance round $round: $delayed gates delayed, $moved raised a level, $kept kept off wide nets"
    if {$delayed + $moved == 0} {
      break
    }
  }
}
balance_gates

# Chains stitched by location join flops of different leaves, whose clocks
# differ by up to 60 ps at the fast corner, so nearly every scan input would
# need hold buffers. They are stitched again leaf by leaf, before the port
# registers are found, because each chain's first and last flop is a port
# register and the last one sits on the earliest leaf of its band.
estimate_parasitics -placement
stitch_scan_chains leaf

# Registers on port paths must stay near the mean arrival, since the port
# budgets count from it: run 17's fetcher.axi_araddr[37] was 65 ps early.
# The leaf of an early one gets a delay buffer before it. Every data port
# timed against clk counts, as in sign-off, so the scan ports do too: run 23's
# queue[0].prefetch.release_register[3] drives scan_out[5] and was the
# earliest port register, 53.2 ps before the mean.
estimate_parasitics -placement
set clock_pins [lsearch -all -inline -not -glob [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
  list [get_property [get_cells -of_objects $pin] ref_name] $pin
}] fakeram*]
set clock_pins [lmap entry $clock_pins {lindex $entry 1}]
set clocked [dict create]
foreach pin $clock_pins {
  dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
}
set port_registers [dict create]
set inputs [get_ports -filter "direction == input" {axi_* rb_* me_* scan_in*}]
set outputs [get_ports -filter "direction == output" {axi_* rb_* me_* scan_out*}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [dict exists $clocked [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
set total 0.0
foreach pin $clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / max(1, [llength $clock_pins])}]
set leaves [dict create]
foreach pin $clock_pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_registers $cell] && [get_property $pin arrival_max_rise] < $mean - $::env(PORT_SKEW_TARGET)} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
dict for {name leaf} $leaves {
  lassign [$leaf getLocation] x y
  set index [incr ::clock_clones]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[[$leaf findITerm A] getNet] getName] \
    -load_pins [list [sta::find_pin [clock_pin_name [$leaf findITerm A]]]] \
    -buffer_name clkdelay_$index -net_name clknet_delay_$index \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
foreach net [$block getNets] {
  if {[string match clknet_delay_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
utl::info FLW 408 [format "%d port registers, mean arrival %.1f ps, %d early leaves delayed" \
  [dict size $port_registers] $mean [dict size $leaves]]

# Raised gates and delay buffers load the upper nets after the slew repair:
# on run 18's placed layout, seven raised tracker gates took a level-2 net of
# the one-tree build to 14 loads over 118 um and 139 ps. The drivers of nets
# that are now over the target are sized up, without clones, which would
# move the balanced arrivals.
proc size_after_balancing {} {
  global block db larger_buffer larger_gate
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set sized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver "NULL"
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [sta::find_pin [clock_pin_name $iterm]] slew_max])}]
        }
      }
      if {$worst <= $::env(CLOCK_SLEW_TARGET) || $driver eq "NULL"} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[dict exists $larger_buffer $master]} {
        $driver swapMaster [$db findMaster [dict get $larger_buffer $master]]
        incr sized
      } elseif {[dict exists $larger_gate $master]} {
        $driver swapMaster [$db findMaster [dict get $larger_gate $master]]
        incr sized
      }
    }
    utl::info FLW 410 "clock slew pass $pass after balancing: $sized drivers sized up"
    if {$sized == 0} {
      break
    }
  }
}
size_after_balancing

settle_fence
estimate_parasitics -placement
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)

# The tree stays where it was legalized: later legalization moved its
# buffers up to 20 um and changed its arrivals by up to 60 ps.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[clock_cell [$iterm getInst]] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $reports/cts_skew.txt
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup repair at the slow corner sizes, swaps pins and thresholds only, and
# on the worst part of the negative slack. With buffering and cloning it
# stayed in its first pass for half an hour on a clock gate's enable while
# the rtl missed by a nanosecond. Hold repair at the fast corner follows.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_PERCENT) -skip_last_gasp \
  -sequence $::env(SETUP_REPAIR_MOVES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
join_fence header_loop
if {[catch {detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)} message]} {
  write_db $out/cts_unplaced.odb
  error $message
}
check_placement -verbose

# double width and spacing on the trunk, from the clock pins to the nets
# that drive registers or memories. The rule covers the clock layers only:
# on M1 to M3 it would widen the stubs into the buffers' pins, and run 14,
# the first with the rule on every layer, left 1,407 router markers after
# twelve iterations where run 09 reached 30.
set clock_layers [string map {- :} $::env(CLOCK_LAYERS)]
create_ndr -name clock_trunk -width [list $clock_layers *2] -spacing [list $clock_layers *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
utl::info FLW 402 "$trunks trunk nets on the double width and spacing rule"

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/cts_hold.txt
report_clock_skew -setup -corner slow >> $reports/cts_skew.txt
report_clock_skew -hold -corner fast >> $reports/cts_skew.txt
report_corner_slack cts

# A placement estimate made after set_load counts the port's load twice, as
# pin and as wire capacitance. On run 23 that read 72.1 ps at clk's input
# buffer, where the SDC's load counted once gives 43.0 ps, as in the
# clock-slew script. The clock ports' nets are estimated without their loads
# before the slew is read, and the loads are then set back.
set port_loads {}
foreach port $::env(CLOCK_PORTS) {
  set sta_port [get_ports $port]
  lappend port_loads $sta_port [expr {[sta::port_ext_pin_cap $sta_port max] * 1e15}]
  set_load -pin_load 0 $sta_port
}
estimate_parasitics -placement
foreach {sta_port load} $port_loads {
  set_load -pin_load $load $sta_port
}
report_clock_slew cts

write_db $out/cts.odb
