read_db $::env(FLOW_OUT)/$::env(PICTURE_STAGE).odb
set image $::env(FLOW_OUT)/$::env(PICTURE_STAGE).png
set resolution 0.15
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image

# spare groups ringed in white, at their tie cells
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {([exec identify -format %w $image] - [$die dx] / $dbu / $resolution) / 2}]
set rings {}
foreach inst [$block getInsts] {
  if {[regexp {^spare\d+_tie$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {round($margin + $x / $dbu / $resolution)}]
    set row [expr {round($margin + ([$die yMax] - $y) / $dbu / $resolution)}]
    lappend rings -draw "circle $column,$row [expr {$column + 14}],$row"
  }
}
if {[llength $rings] > 0} {
  exec convert $image -fill none -stroke white -strokewidth 3 {*}$rings $image
}
