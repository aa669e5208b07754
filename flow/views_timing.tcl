# Timing model and mode constraints at one corner, from the extracted layout

# One corner is loaded per session. With several, every timing model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach library $::env(JADE_LIBS) {
  read_liberty $library
}
read_db $::env(JADE_DB)

# The parasitics are loaded before the constraints, because the port budgets
# count from the mean clock arrival that the routed tree gives.
read_spef $::env(JADE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(JADE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(JADE_SDC_OUT)]} {
  write_sdc -digits 3 $::env(JADE_SDC_OUT)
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

  # The timer writes the supply ports as signal inputs, which a top would
  # have to drive. They become the model's power and ground pins.
  set file [open $::env(JADE_LIB)]
  set model [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> volts]} {
    error "no nominal voltage in $::env(JADE_LIB)"
  }
  set supplies 0
  foreach {net type volts} [list VDD primary_power $volts VSS primary_ground 0] {
    incr supplies [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $model \
      "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" model]
    regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1  voltage_map($net, $volts);\n" model
  }
  if {$supplies != 2} {
    error "the model of $::env(JADE_LIB) has $supplies of the supply pins VDD and VSS"
  }
  set file [open $::env(JADE_LIB) w]
  puts -nonewline $file $model
  close $file
}
