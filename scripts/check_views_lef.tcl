# Read the macro's abstract back

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster jade]
if {$master eq "NULL"} {
  puts "FAIL no macro jade in [file tail $::env(VIEWS_LEF)]"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "lef: jade %.3f x %.3f um, %d pins, %d obstructions" \
  [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]
