# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Sign-off's extracted parasitics, one file a corner (JADE_SPEF_slow and
# JADE_SPEF_fast), when they are given; extraction otherwise.
if {[info exists ::env(JADE_SPEF_slow)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(JADE_SPEF_$corner)
  }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc jade_eco_slacks {label} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts [format "eco %s %s worst slack %.1f ps (%s)" $corner $check [get_property [lindex $paths 0] slack] $label]
      }
    }
  }
}
jade_eco_slacks before

remove_fillers
global_route -start_incremental

# The edits are a script of their own. It lists every net whose pins it
# changed in ::jade_eco_nets, because those nets must lose their old wires.
set ::jade_eco_nets {}
set block [ord::get_db_block]
set eco_masters {}
foreach inst [$block getInsts] { dict set eco_masters [$inst getName] [[$inst getMaster] getName] }
source $::env(JADE_ECO_EDITS)

# Only new and resized cells move: the others are locked while the placer
# legalises, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $eco_masters $name] || [dict get $eco_masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name $::jade_eco_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/7_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc
write_def $::env(RESULTS_DIR)/7_eco.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
jade_eco_slacks "after, extracted again"
