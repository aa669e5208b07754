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

# The timer passes no clock edge through a clock gate whose test enable is a
# constant 1, and would leave every register behind a gate untimed in shift.
# The constant goes on the scan flip-flops' SE pins instead, and the gates'
# test enables stay free, so that the registers behind them are timed as
# sign-off times them. No path starts at scan_en, which is held in shift.
if {$::env(VIEWS_MODE) eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {![llength $scan_enables]} {
    puts "FAIL no scan flip-flop SE pins to hold at 1 in shift"
    exit 1
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  set_false_path -from [get_ports scan_en]
  puts "shift: scan_en held at 1 on [llength $scan_enables] scan flip-flops, the clock gates' test enables free"
}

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
