# Soft placement blockages (JADE_SOFT_BLOCKAGES, in um, four numbers a box)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set values $::env(JADE_SOFT_BLOCKAGES)
if {[llength $values] == 0 || [llength $values] % 4 != 0} {
  error "soft blockages: JADE_SOFT_BLOCKAGES needs four numbers a box, not '$values'"
}
foreach {x0 y0 x1 y1} $values {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts "soft blockage ($x0, $y0) to ($x1, $y1) um"
}
