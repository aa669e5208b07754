# Read each corner's parasitics onto the final layout

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_def $::env(VIEWS_DEF)

# Inputs that no cell reads have no net, and the parasitics name them anyway.
# The reader's warning about those ports alone is expected.
set expected [open unconnected.txt w]
set unconnected {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend unconnected [$port getName]
    puts $expected "pin '[$port getName]' not found"
  }
}
close $expected
puts "spef: ports without a net: [lsort $unconnected]"

# The final DEF carries the same nets as the database, so every driven net
# takes its parasitics from each SPEF. Only outputs left open (full adders'
# carry outputs and spare ties) have no wire and stay unannotated.
foreach spef $::env(VIEWS_SPEF) {
  read_spef $spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set drivers [lmap line [split $report \n] { if {![string match " *" $line]} continue; string trim $line }]
  set loaded [lmap driver $drivers {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net in {"" NULL}} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    set driver
  }]
  puts "spef [file tail $spef]: [llength $drivers] drivers unannotated, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    puts "FAIL [file tail $spef] leaves loaded nets unannotated: [lrange $loaded 0 9]"
    exit 1
  }
}
