# Placement region for the output unit (JADE_OUT_REGION, in um)

set box [split $::env(JADE_OUT_REGION) ,]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1

set region [odb::dbRegion_create $block out_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region out_group]

# Only cells that keep the unit's name can join; its gates follow them.
set members 0
foreach inst [$block getInsts] {
  if {[string match u_out.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "out region: $members cells of the output unit in $box um"
