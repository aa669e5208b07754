# Memory paths with one gated end, and the memory clock gates' enables

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(JADE_STAGE).odb $::env(JADE_STAGE).sdc
set_propagated_clock [all_clocks]
if {[string match 5_* $::env(JADE_STAGE)] || [string match 6_* $::env(JADE_STAGE)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# The memories and their wrapper registers are on the free clock, and each
# memory clock pin is behind its own gate, so every class below has exactly
# one gated end.
set bank_write_data [get_pins -quiet u_bank*.u_macro/wdata_in*]
set bank_write_control [get_pins -quiet {u_bank*.u_macro/waddr_in* u_bank*.u_macro/wen_in}]
set bank_read_control [get_pins -quiet {u_bank*.u_macro/raddr_in* u_bank*.u_macro/ren_in}]
set buffer_inputs [get_pins -quiet {u_inbuf*.u_macro/wd_in* u_inbuf*.u_macro/addr_in* u_inbuf*.u_macro/ce_in u_inbuf*.u_macro/we_in}]
set banks [get_cells -quiet u_bank*.u_macro]
set buffers [get_cells -quiet u_inbuf*.u_macro]
set wrapper_registers [get_pins -quiet {u_bank*.rd_data*/D u_inbuf*.rd_data*/D}]
set gate_enables [get_pins -quiet {u_bank*.u_*clk_gate.u_icg/ENA u_inbuf*.u_clk_gate.u_icg/ENA}]
foreach {name collection} [list "bank write data" $bank_write_data "bank write control" $bank_write_control \
    "bank read control" $bank_read_control "buffer inputs" $buffer_inputs "banks" $banks "buffers" $buffers \
    "wrapper registers" $wrapper_registers "gate enables" $gate_enables] {
  if {[llength $collection] == 0} {
    error "memory paths: no pins for $name"
  }
}

proc worst {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "memory paths: no $delay path for one class at $corner"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The read-add-write loop of a bank runs through the wrapper register and the
# lane's pipeline, so it is read as its two gated ends: the bank's read data
# into the wrapper, and the lane's sum into the bank's write data.
set classes [list \
  "bank write data (lane sum)" [list -to $bank_write_data] \
  "bank write address and enable" [list -to $bank_write_control] \
  "bank read address and enable" [list -to $bank_read_control] \
  "bank read data into the wrapper" [list -from $banks -to $wrapper_registers] \
  "buffer data, address and enables" [list -to $buffer_inputs] \
  "buffer read data into the wrapper" [list -from $buffers -to $wrapper_registers] \
  "memory clock gate enables" [list -to $gate_enables]]
puts "memory paths at $::env(JADE_STAGE)"
foreach {label arguments} $classes {
  lassign [worst slow max {*}$arguments] setup setup_end
  lassign [worst fast min {*}$arguments] hold hold_end
  puts [format "%-46s setup SS %7.1f ps  hold FF %7.1f ps  (%s, %s)" $label $setup $hold $setup_end $hold_end]
}
