proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set start_file [setting ECO_START ""]
set final_file [setting ECO_FINAL ""]
set limit [setting ECO_LIMIT 400]
foreach file [list $start_file $final_file] {
  if {![file exists $file]} {
    puts "ECO-COUNT FAIL: no database at '$file'"
    exit 1
  }
}

# Only cells with a signal pin count, as in the sign-off's [frozen] figures:
# fill, decap and tap cells are placed anew around every change. Each cell
# keeps its connections and each net its wire, for the rewired cells and the
# nets routed again.
proc layout {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set wires [$net getName] [list [$net getSigType] $data]
  }
  odb::dbDatabase_destroy $database
  return [list $cells $wires]
}

lassign [layout $start_file] before before_wires
lassign [layout $final_file] after after_wires
set added 0
set removed 0
set resized 0
set moved 0
set rewired {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient pins
  if {$master ne [lindex $state 0]} {
    incr resized
  }
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
    incr moved
  }
  if {$pins ne [lindex $state 3]} {
    lappend rewired $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

# nets whose wire is new, gone or drawn again, and the clock nets among them
set rerouted 0
set clock_nets {}
dict for {name data} $after_wires {
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $data} {
    incr rerouted
    if {[lindex $data 0] eq "CLOCK"} {
      lappend clock_nets $name
    }
  }
}
dict for {name data} $before_wires {
  if {![dict exists $after_wires $name]} {
    incr rerouted
  }
}

set total [expr {$added + $moved}]
puts "start $start_file"
puts "final $final_file"
puts "cells added $added, removed $removed, resized $resized, moved $moved"
puts "cells rewired [llength $rewired]: [join [lsort $rewired] {, }]"
puts "nets rerouted $rerouted, clock nets among them [llength $clock_nets]: [join [lsort $clock_nets] {, }]"
puts "added and moved $total, limit $limit"
if {$total > $limit} {
  puts "ECO-COUNT FAIL: $total cells added or moved, more than $limit"
  exit 1
}
puts "ECO-COUNT PASS"
