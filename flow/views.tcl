# Abstract and netlist of the final layout

read_db $::env(JADE_DB)

if {[info exists ::env(JADE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(JADE_LEF)
}
if {[info exists ::env(JADE_NETLIST)]} {
  write_verilog $::env(JADE_NETLIST)
}

# Release 1.0's parasitics, kept for the negative case of the views' check.
# They come from the technology LEF, which gives the cuts no resistance.
if {[info exists ::env(JADE_SPEF)]} {
  foreach library $::env(JADE_LIBS) {
    read_liberty $library
  }
  extract_parasitics -ext_model_file $::env(JADE_RCX_RULES)
  write_spef $::env(JADE_SPEF)
}
