# Outline from the synthesized area

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The core is snapped to whole rows and sites of the standard cells.
set site NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set site [$master getSite]
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set core_area [expr {$area / $::env(JADE_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(JADE_ASPECT))}]
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set margin $::env(JADE_CORE_MARGIN)

set core [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: cell area %.1f um2, core %.2f x %.2f um (%d rows), utilization %.3f" \
  $area $width $height $rows [expr {$area / ($width * $height)}]]

file mkdir [file dirname $::env(JADE_OUTLINE)]
set out [open $::env(JADE_OUTLINE) w]
puts $out "export CORE_AREA = $core"
puts $out "export DIE_AREA = $die"
close $out
