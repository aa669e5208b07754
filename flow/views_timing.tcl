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
  # The timer writes no minimum period, so each clock gets the period at
  # which its worst register-to-register setup slack would be zero, with the
  # block's uncertainty and derates in it.
  set periods {}
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay max -from [all_registers -clock $clock -clock_pins] \
      -to [all_registers -clock $clock -data_pins] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no register-to-register path on [get_name $clock]"
    }
    set period [expr {[get_property $clock period] - [get_property [lindex $paths 0] slack]}]
    dict set periods [get_name $clock] $period
    puts [format "minimum period %s %.1f ps" [get_name $clock] $period]
  }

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
  dict for {clock period} $periods {
    set arc [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : minimum_period;\n        rise_constraint(scalar) {\n          values(\"%.5f\");\n        }\n        fall_constraint(scalar) {\n          values(\"%.5f\");\n        }\n      }\n" $clock $period $period]
    set pin [string first "pin(\"$clock\")" $model]
    set flag [string first "clock : true;" $model $pin]
    if {$pin < 0 || $flag < 0} {
      error "no clock pin $clock in $::env(JADE_LIB)"
    }
    set flag_end [string first "\n" $model $flag]
    set after [expr {[string first "\n" $model [expr {$flag_end + 1}]] + 1}]
    set model [string cat [string range $model 0 $after-1] $arc [string range $model $after end]]
  }
  if {$supplies != 2} {
    error "the model of $::env(JADE_LIB) has $supplies of the supply pins VDD and VSS"
  }
  set file [open $::env(JADE_LIB) w]
  puts -nonewline $file $model
  close $file
}
