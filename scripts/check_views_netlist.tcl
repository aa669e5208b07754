# Link the hand-off netlist and read each mode's constraints on it

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design jade
puts "netlist: [llength [get_ports *]] ports, [llength [get_cells *]] cells"

# The check fails on any warning after the first of these lines.
foreach sdc $::env(VIEWS_SDC) {
  puts "sdc: reading [file tail $sdc]"
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "sdc: [file tail $sdc] read, [llength [all_clocks]] clocks"
}
