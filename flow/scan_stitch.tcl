# Scan chain stitching by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(JADE_SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
# Chains 0 to 14 take the core_clk flops and the last chain the fabric_clk
# flops, so no chain mixes clocks.
set fabric {}
foreach cell [all_registers -clock fabric_clk -cells] {
  dict set fabric [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  if {[dict exists $fabric [$inst getName]]} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# synchroniser first stages
# A flop whose data comes straight from a flop of the other clock is the first
# stage of a synchroniser. A chain must not end on one, since its output would
# reach a scan output port.
proc crosses_clock {inst fabric} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set own [dict exists $fabric [$inst getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![[$driver getMaster] isSequential]} continue
    if {[dict exists $fabric [$driver getName]] != $own} { return 1 }
  }
  return 0
}

# Each chain runs up the west half of its strip and down the east half, so
# that it starts and ends near the south edge, where the scan ports are.
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

set chains {}
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[center $inst] }]]
set core_chains [expr {$chain_count - 1}]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [order_strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
lappend chains [order_strip $fabric_flops]

# stitching
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { error "scan chain $chain is empty" }

  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [crosses_clock [lindex $flops $end] $fabric]} {
    set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
    incr end -1
  }
  if {[crosses_clock [lindex $flops end] $fabric]} { error "scan chain $chain ends on a synchroniser" }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$flop findITerm QN] connect $previous
    }
    incr index
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} { dict set tie_nets [$old getName] $old }
  lset chains $chain $flops
  puts "scan chain $chain: [llength $flops] flops"
}

# The tie cells that held the scan outputs low drive nothing now.
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]]} continue
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr readers }
  }
  if {$readers} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

# scan enable tree
# Groups of consecutive flops along the chains are local, so each group gets a
# leaf buffer at its centre, and the leaves are gathered the same way until
# few enough are left for the port to drive.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach flops $chains {
  foreach flop $flops { lappend loads [$flop findITerm SE] }
}
set group_size 24
set level 0
while {[llength $loads] > 8} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set name "scan_en_tree_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  set group_size 8
  incr level
}
foreach iterm $loads { $iterm connect $scan_en_net }
puts "scan enable tree: $level levels"
