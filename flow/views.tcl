# Hand-off views of the final layout at one corner

# One corner is loaded per session. With several, every timing model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach library $::env(JADE_LIBS) {
  read_liberty $library
}
read_db $::env(JADE_DB)

# layout views
if {[info exists ::env(JADE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(JADE_LEF)
}
if {[info exists ::env(JADE_NETLIST)]} {
  write_verilog $::env(JADE_NETLIST)
}

# parasitics
# The parasitics are loaded before the constraints, because the port budgets
# count from the mean clock arrival that the routed tree gives.
if {[info exists ::env(JADE_SPEF_IN)]} {
  read_spef $::env(JADE_SPEF_IN)
} else {
  extract_parasitics -ext_model_file $::env(JADE_RCX_RULES)
  write_spef $::env(JADE_SPEF)
  read_spef $::env(JADE_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(JADE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(JADE_SDC_OUT)]} {
  write_sdc -digits 3 $::env(JADE_SDC_OUT)
}

# worst slack of the session
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts [format "%s %s worst slack %.1f ps" $::env(JADE_CORNER) $check [get_property [lindex $paths 0] slack]]
  }
}

# timing model
# The constraints here have no driving cell on the inputs, because the model
# would count the clock port's driver into every arc.
# scan_en is left free, so that the model gives its setup and hold against
# both clocks, while test_mode stays a static pin tied low.
# The resets are released through synchronisers inside the block and their
# assertion is untimed, so the model gives them no arc against any clock.
if {[info exists ::env(JADE_LIB)]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports {core_rst_n fabric_rst_n}]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name jade_$::env(JADE_CORNER) -cell_name jade $::env(JADE_LIB)
}
