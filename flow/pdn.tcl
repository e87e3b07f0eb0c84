source flow/platform.tcl
read_stage floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 across the macros too, and the
# block's supply pins as M8 and M9 straps. M7 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
# M8 straps lie in the gaps between the M6 pairs, where the via stacks from
# M5 land without meeting an M6 strap of the other net. M7 holds only the
# stacks' landing pads.
set m8_offset [expr {$::env(PDN_M6_OFFSET) + 2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING) + 0.8}]
set top_spacing [expr {$::env(PDN_TOP_PITCH) / 2 - $::env(PDN_TOP_WIDTH)}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $top_spacing -pitch $::env(PDN_TOP_PITCH) -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $top_spacing -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays above M6 break the cut spacing rules, so the
# cuts are spread to a wider pitch. A stack from M5 to an M8 strap leaves an
# M6 pad as tall as its cut array, and M6 may be at most 640 nm tall, so the
# array is cut to a few rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_UPPER_CUT_PITCH) -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_UPPER_CUT_PITCH)

# macro supply pins on M4 meet the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x34} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# A short row between two macros can fall between the M5 straps of a net.
# Its end caps are removed and a hard blockage keeps cells out of it.
set block [ord::get_db_block]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend straps $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set unsupplied 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set supplied 1
  foreach net {VDD VSS} {
    set reached 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$left <= [$row_box xMax] && $right >= [$row_box xMin] && $bottom <= [$row_box yMin] && $top >= [$row_box yMax]} {
        set reached 1
        break
      }
    }
    set supplied [expr {$supplied && $reached}]
  }
  if {$supplied} {
    continue
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
        && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]
  incr unsupplied
}
utl::info FLW 205 "$unsupplied rows without a strap of each supply blocked"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
