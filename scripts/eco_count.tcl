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
# fill, decap and tap cells are placed anew around every change.
proc cells {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set found [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  odb::dbDatabase_destroy $database
  return $found
}

set before [cells $start_file]
set after [cells $final_file]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [lindex $state 0]} {
    incr resized
  }
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
    incr moved
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

set total [expr {$added + $moved}]
puts "start $start_file"
puts "final $final_file"
puts "cells added $added, removed $removed, resized $resized, moved $moved"
puts "added and moved $total, limit $limit"
if {$total > $limit} {
  puts "ECO-COUNT FAIL: $total cells added or moved, more than $limit"
  exit 1
}
puts "ECO-COUNT PASS"
