# Memory clock gates on the register tree (level jade_lp), then the released
# levels' steps after the tree

set block [ord::get_db_block]
set db [ord::get_db]

# JADE_MACRO_CLOCK_GATE may name a stronger gate of the same function for the
# memory clock pins: the one-pin load of 25 fF gives a gate of the RTL's size
# an edge of about 270 ps at SS.
set gate_master ""
if {[info exists ::env(JADE_MACRO_CLOCK_GATE)] && $::env(JADE_MACRO_CLOCK_GATE) ne ""} {
  set gate_master [$db findMaster $::env(JADE_MACRO_CLOCK_GATE)]
  if {$gate_master eq "NULL"} {
    error "clock tree: no cell $::env(JADE_MACRO_CLOCK_GATE)"
  }
}

# Each gate takes the place of the memory's clock buffer: its clock input is
# fed from the net that feeds the leaf buffer of the register nearest to its
# memory pin, so that the memory is clocked with that leaf, one gate per pin.
set hung 0
foreach entry $::jade_macro_gates {
  lassign $entry gate_name inst_name pin_name clock_name registers
  set gate [$block findInst $gate_name]
  set inst [$block findInst $inst_name]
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
  set leaf [[[$block findInst $best] findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] findMTerm A] eq "NULL"} {
    error "clock tree: the leaf of $best has no buffer to take the feed from"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  if {$gate_master ne ""} {
    $gate swapMaster $gate_master
  }
  [$gate findITerm CLK] connect $feed
  $gate setLocation [$pin_box xCenter] [$pin_box yCenter]
  $gate setPlacementStatus PLACED
  incr hung
  puts "clock tree: $gate_name on [$feed getName] for $inst_name/$pin_name (leaf of $best)"
}
puts "clock tree: $hung memory clock gates hung on the register tree"

# The released levels' steps after the tree, with no memory clock buffer left
# to add: legalisation, scan reorder by leaf and timing repair.
set ::jade_macro_clocks {}
source $::env(JADE_FLOW)/cts_post.tcl
