# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Sign-off's extracted parasitics, one file a corner, when they are given.
if {[info exists ::env(JADE_SPEF_DIR)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(JADE_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}

remove_fillers
global_route -start_incremental

# The edits are a script of their own. It lists every net whose pins it
# changed in ::jade_eco_nets, because those nets must lose their old wires.
set ::jade_eco_nets {}
source $::env(JADE_ECO_EDITS)

detailed_placement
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
