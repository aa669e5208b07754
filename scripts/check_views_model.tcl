# Time one Liberty model of the macro in a wrapper of its own

read_liberty $::env(VIEWS_LIB)

# The wrapper declares buses whole, as the model's pins are buses.
set widths {}
set directions {}
foreach pin [get_lib_pins */jade/*] {
  set name [get_name $pin]
  if {![regexp {^([^[]+)(\[([0-9]+)\])?$} $name -> base - bit]} continue
  if {$bit eq ""} {
    if {[dict exists $widths $base]} continue
    set bit -1
  }
  if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
    dict set widths $base $bit
    dict set directions $base [get_property $pin direction]
  }
}
puts "model [file tail $::env(VIEWS_LIB)]: [dict size $widths] ports and buses"

set out [open $::env(VIEWS_WRAPPER) w]
puts $out "module views_top ([join [dict keys $widths] ,]);"
dict for {base top} $widths {
  set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  jade u_jade ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] ,]);"
puts $out endmodule
close $out
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

# Ideal clocks and zero port delays, so a path's slack gives the model's arc.
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_input_delay 0 -clock core_clk [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay 0 -clock core_clk [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# A path found goes stale at the next search, so each slack is read at once.
set output_path [find_timing_paths -to [get_ports m_axis_tvalid] -path_delay max]
if {![llength $output_path]} {
  puts "FAIL no arc from core_clk to m_axis_tvalid"
  exit 1
}
puts [format "clock-to-output core_clk to m_axis_tvalid %.1f ps" [expr {952 - [get_property $output_path slack]}]]
set input_path [find_timing_paths -from [get_ports s_axis_tvalid] -path_delay max]
if {![llength $input_path]} {
  puts "FAIL no arc from s_axis_tvalid to core_clk"
  exit 1
}
puts [format "setup s_axis_tvalid to core_clk %.1f ps" [expr {952 - [get_property $input_path slack]}]]
