# Parasitics of the final layout, as sign-off extracts them

foreach lef $::env(JADE_LEFS) {
  read_lef $lef
}
read_def $::env(JADE_DEF)

# The technology LEF and the extraction rules give the cut layers no
# resistance, so every via would count as a short. We take the platform's via
# values, and V9 as V8 because the platform gives it none.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts {}
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set cuts $layer [expr {$kilohms * 1e3}]
  }
}
close $rc
if {![dict exists $cuts V8]} {
  error "no via resistance for V8 in $::env(PLATFORM_DIR)/setRC.tcl"
}
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts [format "cut %s %.1f ohm" $layer $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(JADE_RCX_RULES)
write_spef $::env(JADE_SPEF)
write_db $::env(JADE_DB_OUT)
