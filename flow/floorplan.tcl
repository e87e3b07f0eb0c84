source flow/platform.tcl
source flow/scan.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# dead logic and synthesis buffers out, scan flops in
eliminate_dead_logic
remove_buffers
swap_scan_flops

# The outline is frozen at the die that the frozen RTL first took (54% of
# the core at 1.4:1), so that fixes and the revision B ECO keep it. The
# utilization that the netlist gives in it is logged.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
utl::info FLW 201 [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.1f%% used" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(KIT)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc micron {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Each facing pair puts an MY macro (pins on its east edge) west of an R0
# macro (pins on its west edge), so that both pin edges face one channel.
set channels {}
proc place_pair {left right x y channel} {
  global channels
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  set width [micron [[$left getMaster] getWidth]]
  set height [micron [[$left getMaster] getHeight]]
  if {$right ne ""} {
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  }
  lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
  return [expr {$x + 2 * $width + $channel}]
}

# prefetch queues: two facing pairs under the north strip, the rest at the
# west end of the middle band (a lone one faces the window)
set queues [macros_of fakeram7_64x256]
set queue_height [micron [[[lindex $queues 0] getMaster] getHeight]]
set north_row [expr {$core_top - $::env(NORTH_STRIP) - $queue_height}]
set x [expr {$core_left + $halo}]
foreach {left right} [lrange $queues 0 3] {
  set x [expr {[place_pair $left $right $x $north_row $::env(QUEUE_CHANNEL)] + $::env(QUEUE_PAIR_GAP)}]
}
set middle_row [expr {$north_row - $::env(QUEUE_BAND_GAP) - $queue_height}]
set x [expr {$core_left + $halo}]
foreach {left right} [lrange $queues 4 end] {
  set x [place_pair $left $right $x $middle_row $::env(QUEUE_CHANNEL)]
}

# shadow banks: three facing pairs in the south-east corner
set banks [macros_of fakeram7_256x34]
set bank_width [micron [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [micron [[[lindex $banks 0] getMaster] getHeight]]
set pair_width [expr {2 * $bank_width + $::env(SHADOW_CHANNEL)}]
set pairs [expr {[llength $banks] / 2}]
set x [expr {$core_right - $halo - $pairs * $pair_width - ($pairs - 1) * $::env(SHADOW_PAIR_GAP)}]
foreach {left right} $banks {
  set x [expr {[place_pair $left $right $x [expr {$core_bottom + $halo}] $::env(SHADOW_CHANNEL)] + $::env(SHADOW_PAIR_GAP)}]
}
foreach inst [concat $queues $banks] {
  $inst setPlacementStatus FIRM
}

# Channels between facing pins get a soft blockage, so that the placer keeps
# them for the routes into the macro pins.
foreach channel $channels {
  lassign $channel left bottom right top
  create_blockage -soft -region [list [expr {$left + $halo}] $bottom [expr {$right - $halo}] $top]
}

# header loop fence at the centre of the middle band
set fence_path ""
set units [open $out/synth_units.txt]
foreach line [split [read $units] "\n"] {
  if {[lindex $line 0] eq $::env(FENCE_UNIT)} {
    set fence_path [lindex $line 1]
  }
}
close $units
set fence_insts {}
set fence_area 0.0
foreach inst [$block getInsts] {
  if {[string first "$fence_path." [$inst getName]] == 0} {
    lappend fence_insts $inst
    set master [$inst getMaster]
    set fence_area [expr {$fence_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}
set band_top [expr {$north_row - 2 * $halo}]
set band_bottom [expr {$core_bottom + 2 * $halo + $bank_height}]
set band_left [expr {$core_left + $halo}]
foreach inst [lrange $queues 4 end] {
  set band_left [expr {max($band_left, [micron [[$inst getBBox] xMax]] + 2 * $halo)}]
}
set band_right [expr {$core_right - $halo}]

# The fence keeps clear of the queues at the west end of the middle band and
# lies as near the core centre as the band allows, because the sites under a
# macro and its halo are lost to the fenced cells.
set region_area [expr {$fence_area / $::env(FENCE_DENSITY)}]
set region_height [expr {min($band_top - $band_bottom, sqrt($region_area))}]
set region_width [expr {min($band_right - $band_left, $region_area / $region_height)}]
set region_x [expr {min(max(($core_left + $core_right - $region_width) / 2, $band_left), $band_right - $region_width)}]
set region_y [expr {($band_top + $band_bottom - $region_height) / 2}]
if {$region_width * $region_height < 0.99 * $region_area} {
  utl::warn FLW 203 [format "fence limited to %.1f x %.1f um by the middle band" $region_width $region_height]
}

# fence edges on the row and site grid
set row [lindex [$block getRows] 0]
set site_width [micron [[$row getSite] getWidth]]
set row_height [micron [[$row getSite] getHeight]]
set fence_left [expr {$core_left + ceil(($region_x - $core_left) / $site_width) * $site_width}]
set fence_right [expr {$core_left + floor(($region_x + $region_width - $core_left) / $site_width) * $site_width}]
set fence_bottom [expr {$core_bottom + ceil(($region_y - $core_bottom) / $row_height) * $row_height}]
set fence_top [expr {$core_bottom + floor(($region_y + $region_height - $core_bottom) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block header_loop]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region header_loop]
foreach inst $fence_insts {
  $group addInst $inst
}
utl::info FLW 202 [format "fence %s: %d cells, %.0f um2 in %.1f x %.1f um at %.1f %.1f" \
  $fence_path [llength $fence_insts] $fence_area [expr {$fence_right - $fence_left}] [expr {$fence_top - $fence_bottom}] \
  $fence_left $fence_bottom]

# pins by edge, spread evenly and in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge start end} {
  set die [[ord::get_db_block] getDieArea]
  set right [micron [$die xMax]]
  set top [micron [$die yMax]]
  set step [expr {($end - $start) / [llength $names]}]
  set along [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set layer $::env(PIN_LAYER_VERTICAL); set location [list $along $top] }
      south { set layer $::env(PIN_LAYER_VERTICAL); set location [list $along 0] }
      east { set layer $::env(PIN_LAYER_HORIZONTAL); set location [list $right $along] }
      west { set layer $::env(PIN_LAYER_HORIZONTAL); set location [list 0 $along] }
    }
    if {$edge in {north south}} {
      set size {0.024 0.084}
    } else {
      set size {0.084 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set along [expr {$along + $step}]
  }
}

set width [expr {$core_right - $core_left}]
set ahb_start [expr {$core_left + 0.75 * $width}]
spread_pins [ports axi_*] north $core_left [expr {$ahb_start - 2}]
spread_pins [concat hclk hresetn [ports ahb_*]] north $ahb_start $core_right
spread_pins [ports rb_*] east [expr {$core_bottom + 2 * $halo + $bank_height}] $north_row
spread_pins [ports me_*] south $core_left [expr {$core_left + 0.6 * $width}]
set west {}
for {set chain 0} {$chain < [llength [ports scan_in*]]} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} {
    lappend west clk rst_n test_mode scan_en
  }
}
spread_pins $west west $core_bottom $core_top

# well taps, and no rows within the macro halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $out/floorplan.odb
