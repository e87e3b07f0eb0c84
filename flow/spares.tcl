# Spare cell groups on two regular grids: SPARE_PITCH over the core and
# SPARE_FENCE_PITCH inside the header loop fence. Core points that fall on
# the fence, a macro with its halo or a channel blockage are moved to the
# nearest free point, and one within half a pitch of another is dropped.

proc spare_masters {} {
  set masters {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] function master
    lappend masters $function ${master}_ASAP7_75t_L
  }
  return $masters
}

proc spare_obstacles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_fence {block} {
  set box [lindex [[[$block findGroup header_loop] getRegion] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_box {x y box margin} {
  lassign $box left bottom right top
  expr {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin}
}

# centres of equal cells that tile a box at no more than the pitch
proc grid_points {box pitch} {
  lassign $box left bottom right top
  set columns [expr {int(ceil(($right - $left) / double($pitch)))}]
  set rows [expr {int(ceil(($top - $bottom) / double($pitch)))}]
  set step_x [expr {($right - $left) / double($columns)}]
  set step_y [expr {($top - $bottom) / double($rows)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($left + ($column + 0.5) * $step_x)}] [expr {round($bottom + ($row + 0.5) * $step_y)}]]
    }
  }
  return $points
}

# nearest point just outside an obstacle that holds the point, free and in
# the core; empty if there is none
proc free_point {x y obstacles core_box margin} {
  set blocked ""
  foreach box $obstacles {
    if {[inside_box $x $y $box $margin]} {
      set blocked $box
    }
  }
  if {$blocked eq ""} {
    return [list $x $y]
  }
  lassign $blocked left bottom right top
  set best ""
  foreach candidate [list [list [expr {$left - 2 * $margin}] $y] [list [expr {$right + 2 * $margin}] $y] \
                          [list $x [expr {$bottom - 2 * $margin}]] [list $x [expr {$top + 2 * $margin}]]] {
    lassign $candidate cx cy
    if {![inside_box $cx $cy $core_box [expr {-$margin}]]} {
      continue
    }
    set free 1
    foreach box $obstacles {
      if {[inside_box $cx $cy $box $margin]} {
        set free 0
      }
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$free && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

# Each entry is a name, a point and whether it lies in the fence. Where the
# grid leaves placed cells farther than a pitch from every group, as beside
# the macros, a group is added at the farthest such cell until none is left.
proc spare_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set fence [spare_fence $block]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set margin [expr {round(1.5 * $dbu)}]
  set obstacles [concat [spare_obstacles $block] [list $fence]]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set points {}
  foreach point [grid_points $fence [expr {round($::env(SPARE_FENCE_PITCH) * $dbu)}]] {
    lappend points [list {*}$point 1]
  }
  foreach point [grid_points $core_box $pitch] {
    set point [free_point {*}$point $obstacles $core_box $margin]
    if {$point eq ""} {
      continue
    }
    lassign $point x y
    set near 0
    foreach other $points {
      lassign $other ox oy
      if {abs($ox - $x) < $pitch / 2 && abs($oy - $y) < $pitch / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend points [list $x $y 0]
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" || [string match spare* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest [expr {2 * ([$core xMax] + [$core yMax])}]
    foreach point $points {
      lassign $point px py
      set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    lappend cells [list $x $y $nearest]
  }
  while {1} {
    lassign [lindex [lsort -real -index 2 $cells] end] x y nearest
    if {$nearest <= $pitch} {
      break
    }
    # A cell between close macros may have no free point near it, and then
    # takes a group at its own place, but one in a channel counts as served
    # without a group, since the channels take no spares.
    set point [free_point $x $y $obstacles $core_box $margin]
    if {$point eq ""} {
      set point [list $x $y]
      foreach box $channels {
        if {[inside_box $x $y $box 0]} {
          set point ""
        }
      }
    }
    if {$point ne ""} {
      lappend points [list {*}$point 0]
    }
    set cells [lmap cell $cells {
      lassign $cell cx cy nearest
      if {$cx == $x && $cy == $y} {
        set nearest 0
      }
      if {$point ne ""} {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
      }
      list $cx $cy $nearest
    }]
  }

  set named {}
  foreach point $points {
    lappend named [list [format spare%02d [llength $named]] {*}$point]
  }
  return $named
}

# The orientation of the row whose bottom edge is at y, so that a cell put
# back by hand has its rails on the row's rails: the legalizer orients only
# the cells that it moves, and a fixed cell keeps the orientation it has.
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 307 "no row starts at y = $y"
}

# Every spare cell must lie on a row with that row's orientation, or its
# rails meet the row's opposite rails. Neither the legalizer's own check nor
# the placement's legality check reads the orientation, so the spare
# placement stops here rather than at the supply checks after routing.
proc check_spare_rows {block spares} {
  set wrong {}
  foreach cell $spares {
    set y [lindex [$cell getLocation] 1]
    set row [row_orient $block $y]
    set orient [$cell getOrient]
    set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $row]
    if {$orient ne $row && $orient ne $flipped} {
      lappend wrong "[$cell getName] ($orient on a $row row)"
    }
  }
  if {[llength $wrong] > 0} {
    utl::error FLW 308 "[llength $wrong] spare cells against their rows' orientation: [join $wrong {, }]"
  }
}

# Every group gets its cells and a tie-low cell at its point. The legalizer
# then moves only the new cells, to the nearest free sites, and they are
# fixed there with dont_touch, so that no later stage sizes, moves or removes
# them. The flop's clock, scan enable, scan input and data are tied low like
# every other input, which keeps it out of the clock tree and the chains.
# the shift along a row, nearest first and within the reach, that puts the
# span [low, high) inside a row segment and clear of the fixed cells
proc clear_offset {segments taken low high site reach} {
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$step * $site}] [expr {-$step * $site}]] {
      set inside 0
      foreach segment $segments {
        lassign $segment row_low row_high
        if {$low + $candidate >= $row_low && $high + $candidate <= $row_high} {
          set inside 1
        }
      }
      set clear $inside
      foreach box $taken {
        lassign $box fixed_low fixed_high
        if {$low + $candidate < $fixed_high && $high + $candidate > $fixed_low} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# the free origin nearest a point, within the reach, for a cell of the given
# width on any row, clear of the spans already taken in its row
proc nearest_spot {width x y extent taken site row_height reach} {
  set best ""
  dict for {row_y segments} $extent {
    set rise [expr {abs($row_y - $y)}]
    if {$rise > $reach} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach segment $segments {
      lassign $segment row_low row_high
      set start [expr {$row_low + (($x - $row_low) / $site) * $site}]
      for {set step 0} {$rise + $step * $site <= $reach} {incr step} {
        foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$left < $row_low || $left + $width > $row_high} {
            continue
          }
          set clear 1
          foreach span $spans {
            lassign $span span_low span_high
            if {$left < $span_high && $left + $width > $span_low} {
              set clear 0
            }
          }
          set distance [expr {abs($left - $x) + $rise}]
          if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $left $row_y]
          }
        }
      }
    }
  }
  return [lrange $best 1 2]
}

proc place_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set group [$block findGroup header_loop]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set points [spare_points $block]
  set plan [open $::out/spare_groups.txt w]
  foreach point $points {
    puts $plan $point
  }
  close $plan
  set spares {}
  set planned [dict create]
  foreach point $points {
    lassign $point name x y in_fence
    set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {function master} [spare_masters] {
      set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_$function]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $cell
    }
    # two rows of about equal width, abutted around the point
    set rows [list {} {}]
    set widths {0 0}
    foreach cell [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
      set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
      lset rows $row [concat [lindex $rows $row] [list $cell]]
      lset widths $row [expr {[lindex $widths $row] + [[$cell getMaster] getWidth]}]
    }
    set row_height [[$tie getMaster] getHeight]
    set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    foreach row $rows width $widths offset {0 1} {
      set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
      foreach cell $row {
        $cell setLocation $left [expr {$bottom + $offset * $row_height}]
        $cell setPlacementStatus PLACED
        dict set planned $cell [list $name $left [expr {$bottom + $offset * $row_height}]]
        incr left [[$cell getMaster] getWidth]
        if {$in_fence} {
          $group addInst $cell
        }
      }
    }
    lappend spares {*}$cells
  }
  global_connect

  set new [dict create]
  foreach cell $spares {
    dict set new $cell 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The legalizer ignores soft blockages, so hard copies keep the spares out
  # of the channels while it runs.
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }

  # A group that the legalizer spread beyond the reach of its point goes back
  # to its planned rows, fixed, and the logic within a window around it makes
  # room: run 27's spare39_flop was pushed 5.1 um away by locked logic.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(SPARE_GROUP_REACH) * $dbu}]
  set far {}
  foreach point $points {
    lassign $point name x y
    foreach cell $spares {
      lassign [dict get $planned $cell] owner
      lassign [$cell getLocation] cx cy
      if {$owner eq $name && abs($cx - $x) + abs($cy - $y) > $reach && $name ni $far} {
        lappend far $name
      }
    }
  }
  if {[llength $far] > 0} {
    set window [expr {3 * $reach}]
    # A planned row that covers a tap or an end cap slides along its row to
    # the nearest clear span: the 1.0 GHz grade's first placement put spare40
    # back over the core's left end caps, and legalization stopped (DPL-0033).
    set fixed [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && ([$inst getPlacementStatus] eq "FIXED" || [regexp {WELLTAP|ENDCAP} [$master getType]])} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
    set extent [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend extent [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach point $points {
      lassign $point name x y
      if {$name ni $far} {
        continue
      }
      set shift [dict create]
      foreach cell $spares {
        lassign [dict get $planned $cell] owner px py
        if {$owner eq $name} {
          set right [expr {$px + [[$cell getMaster] getWidth]}]
          if {![dict exists $shift $py]} {
            dict set shift $py [list $px $right]
          }
          lassign [dict get $shift $py] low high
          dict set shift $py [list [expr {min($low, $px)}] [expr {max($high, $right)}]]
        }
      }
      set stacked 0
      dict for {py span} $shift {
        lassign $span low high
        set taken [expr {[dict exists $fixed $py] ? [dict get $fixed $py] : {}}]
        set offset [clear_offset [dict get $extent $py] $taken $low $high $site $reach]
        if {$offset eq ""} {
          set stacked 1
        }
        dict set shift $py $offset
      }
      set spots [dict create]
      if {$stacked} {
        # Where its two rows fit nowhere within the reach, as in a strip of
        # rows between two macros, each cell takes the free spot nearest the
        # point, the widest first.
        set taken $fixed
        foreach other $spares {
          if {[lindex [dict get $planned $other] 0] ne $name} {
            set box [$other getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
          }
        }
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set own [lmap cell $spares {expr {[lindex [dict get $planned $cell] 0] eq $name ? $cell : [continue]}}]
        foreach cell [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $own] {
          set width [[$cell getMaster] getWidth]
          set spot [nearest_spot $width $x $y $extent $taken $site $row_height $reach]
          if {$spot eq ""} {
            utl::error FLW 310 "no free spot within reach of $name for [$cell getName]"
          }
          lassign $spot left row_y
          dict set spots $cell $spot
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
        }
        utl::info FLW 309 "$name stacked cell by cell beside its point"
      }
      foreach cell $spares {
        lassign [dict get $planned $cell] owner px py
        if {$owner eq $name} {
          if {[dict exists $spots $cell]} {
            lassign [dict get $spots $cell] px py
          } else {
            set px [expr {$px + [dict get $shift $py]}]
          }
          # the orientation first: setOrient keeps the origin, so a flip
          # after setLocation moves the cell down a row
          $cell setOrient [row_orient $block $py]
          $cell setLocation $px $py
        }
      }
      foreach inst $locked {
        lassign [$inst getLocation] ix iy
        if {abs($ix - $x) <= $window && abs($iy - $y) <= $window} {
          $inst setPlacementStatus PLACED
        }
      }
    }
    foreach cell $spares {
      $cell setPlacementStatus FIRM
    }
    detailed_placement
    utl::info FLW 306 "[llength $far] spare groups put back at their points: [join $far {, }]"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set area 0.0
  foreach cell $spares {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  check_spare_rows $block $spares
  utl::info FLW 305 [format "%d spare groups (%d in the fence), %d cells, %.1f um2" [llength $points] \
    [llength [lsearch -all -index 3 $points 1]] [llength $spares] [expr {$area / $dbu / $dbu}]]
}
