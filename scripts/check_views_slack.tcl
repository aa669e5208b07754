# Worst setup and hold slack of one corner and mode on the delivered parasitics

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Recovery and the reset ports' bounds count with setup, as they do in sign-off.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL no $check path at $::env(VIEWS_CORNER) $::env(VIEWS_MODE)"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "slack %s %s %s %.3f ps, %s to %s" $::env(VIEWS_CORNER) $::env(VIEWS_MODE) $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
