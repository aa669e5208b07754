# Timing of a saved stage at both corners
# The routed stages are timed on extracted wires, which the timer sees only
# with -for_timing (or a SPEF written and read back).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(JADE_STAGE).odb $::env(JADE_STAGE).sdc
if {[string match 4_* $::env(JADE_STAGE)] || [string match 5_* $::env(JADE_STAGE)]} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_* $::env(JADE_STAGE)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      puts [format "%s %s worst slack %.1f ps" $corner $check [get_property [lindex $paths 0] slack]]
    }
  }
}
report_tns -max -digits 1
report_tns -min -digits 1

# worst setup path of each unit at the slow corner, to data pins
foreach unit {u_stream_in u_inbuf0 u_inbuf1 u_cov u_bank* engines* u_out u_regs u_*reset_sync} {
  set cells [get_cells -quiet "$unit.*"]
  if {![llength $cells]} { set cells [get_cells -quiet $unit] }
  if {![llength $cells]} continue
  set paths [find_timing_paths -to [get_pins -of_objects $cells -filter "lib_pin_name == D"] -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  puts [format "  %-18s %8.1f ps  %s" $unit [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew}

source $::env(JADE_FLOW)/read_ports.tcl

report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes fast
