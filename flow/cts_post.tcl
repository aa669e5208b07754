# Macro clocks on the register tree, then timing repair

set block [ord::get_db_block]
set db [ord::get_db]

# Each macro gets a clock buffer of its own, fed from the net that feeds the
# leaf buffer of its nearest register, so that it is clocked with that leaf.
# Hanging the macro pins on the leaf itself slowed the leaf's edges past the
# clock slew limit.
set macro_pins {}
foreach entry $::jade_macro_clocks {
  lassign $entry inst_name pin_name net_name registers
  dict lappend macro_pins $inst_name [list $pin_name $net_name $registers]
}
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name registers
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set best ""
  set best_distance 1e18
  foreach register $registers {
    set box [[$block findInst $register] getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }

  if {$best eq ""} {
    set feed [$block findNet $net_name]
    set master [$db findMaster BUFx4_ASAP7_75t_L]
  } else {
    set leaf [[[$block findInst $best] findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
  }

  # A bank's two clock pins load a leaf-sized buffer into a slow edge (161 ps
  # from a BUFx4f), so JADE_MACRO_CLOCK_BUFFER may name a stronger cell.
  if {[info exists ::env(JADE_MACRO_CLOCK_BUFFER)] && $::env(JADE_MACRO_CLOCK_BUFFER) ne ""} {
    set master [$db findMaster $::env(JADE_MACRO_CLOCK_BUFFER)]
  }
  # The buffer and its net get different names, because a netlist reader
  # refuses a cell and a wire of one name.
  set name [regsub -all {[^A-Za-z0-9]} $inst_name _]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$name"]
  set net [odb::dbNet_create $block "clknet_macro_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
}
detailed_placement

source $::env(JADE_FLOW)/scan_reorder.tcl

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(JADE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
