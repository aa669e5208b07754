# Revision 1.1 as a metal-only change of the base's routed database

# The change is made with the spare cells of the register block alone: pins
# are connected and disconnected, no cell is added, moved or resized, and
# fill and taps stay. Every net whose pins change loses its wires and is
# routed again, alone, with every other net held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]

# base nets
# Synthesis names these nets in the base netlist. Each is the net that bits
# 0 to 2 of the same registers already use, so bit 3 is built the same way.
# Repair may resize a driver, and may put an inverter pair into a net so that
# its name then carries the other polarity: the register block's active-low
# reset did so, and is made here from the active-high one instead. Each net
# is checked against the function of its driver and, where given, a net that
# the driver reads; equivalence with revision 1.1 proves the rest.
set base_nets {
  in_reset   {_031318_ OA222 {test_mode} "register block reset, active high"}
  write_irq  {_050087_ AND3  {} "write strobe of IRQ_STATUS"}
  load_en    {_050088_ AO21  {} "IRQ_ENABLE written, or reset"}
  load_en_n  {_050089_ INV   {_050088_} "its complement"}
  select_4_n {_048708_ NAND2 {} "read select of IRQ_STATUS, active low"}
  select_5_n {_048703_ NAND2 {} "read select of IRQ_ENABLE, active low"}
  select_1   {_048709_ AO32  {} "read select of VERSION"}
  hold       {_067931_ OA211 {_020889_} "read data held in this cycle"}
}
set nets {}
dict for {key entry} $base_nets {
  lassign $entry name master reads meaning
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name ($meaning)" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp "^${master}x\[0-9p\]+_" [[$driver getMaster] getName]]} {
    error "eco: $name ($meaning) is not driven by a cell of $master"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  foreach input $reads {
    if {$input ni $inputs} { error "eco: the driver of $name ($meaning) does not read $input" }
  }
  dict set nets $key $net
}

proc output_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  return $net
}

dict set nets dirty_n [output_net {u_regs.config_dirty$_SDFF_PP1_} QN]
dict set nets carrying_n [output_net {u_regs.config_carrying$_DFFE_PP_} QN]
dict set nets core_in_reset [output_net {u_regs.u_core_reset_sync.q$_DFF_P_} QN]

dict set nets data_port [[$block findBTerm {ahb_hwdata[3]}] getNet]

# spare cells
# Each new gate takes the free spare of its type that lies nearest to the
# flops that it feeds, among the register block's groups.
set changed {}
set used {}
set regs_flops {
  {u_regs.irq$_DFF_P_}
  {u_regs.u_bus.rdata_q[3]$_DFFE_PP_}
  {u_regs.u_bus.rdata_q[16]$_DFFE_PP_}
}
set anchor_x 0
set anchor_y 0
foreach name $regs_flops {
  set box [[$block findInst $name] getBBox]
  incr anchor_x [$box xCenter]
  incr anchor_y [$box yCenter]
}
set anchor_x [expr {$anchor_x / [llength $regs_flops]}]
set anchor_y [expr {$anchor_y / [llength $regs_flops]}]

proc take_spare {kind {groups spare_regs*} {x ""} {y ""}} {
  if {$x eq ""} {
    set x $::anchor_x
    set y $::anchor_y
  }
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match "${groups}_$kind*" $name] || [dict exists $::used $name]} continue
    # A free gate drives nothing; a free flop, whose QN is a chain link,
    # still takes its D from the group's tie.
    set free 1
    if {$kind eq "flop"} {
      set free [string match spare_*_low [[[$inst findITerm D] getNet] getName]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
      }
    }
    if {!$free} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} { error "eco: no free spare of kind $kind" }
  dict set ::used [$best getName] 1

  # Spares and their ties are dont_touch, which also bars a metal change.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  return $best
}

proc touch {net} {
  dict set ::changed [$net getName] $net
}

# A new net is made when it is first named, as an input or an output.
proc new_net {name} {
  if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
  set net [odb::dbNet_create $::block "eco1_$name"]
  dict set ::nets $name $net
  touch $net
  return $net
}

# Connect a spare's pins: inputs leave their tie, the output drives a new net.
# A gate may name the groups to take it from and the point to take it near.
proc gate {name kind inputs output args} {
  set inst [take_spare $kind {*}$args]
  foreach {pin key} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    if {$tie ne "NULL"} { touch $tie }
    set net [new_net $key]
    $iterm connect $net
    touch $net
  }
  set net [new_net $output]
  [$inst findITerm [expr {[string match flop* $kind] ? "QN" : "Y"}]] connect $net
  puts "eco: $name on [$inst getName]"
  return $inst
}

# flip-flops
# A spare flop keeps its clock, scan input and scan enable. Its D leaves the
# tie for the new logic, and its QN, which is also the next link of its chain,
# feeds the new logic as well.
# Each flop is listed with the RTL register that it stands for, so that an
# equivalence check can pair the two.
set registers {}
proc flop {name d_key register} {
  set inst [take_spare flop]
  lappend ::registers [list [$inst getName] $register]
  set iterm [$inst findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net $d_key]
  set q_n [[$inst findITerm QN] getNet]
  dict set ::nets ${name}_n $q_n
  touch $q_n
  puts "eco: $name on [$inst getName]"
  return $inst
}

# A base flop's D is taken off its old driver and put on a new net; the old
# net stays and is read by the new logic.
proc rewire_d {flop_name old_key new_key} {
  set iterm [[$::block findInst $flop_name] findITerm D]
  set old [$iterm getNet]
  dict set ::nets $old_key $old
  touch $old
  $iterm disconnect
  $iterm connect [new_net $new_key]
}

# ahb_hwdata[3]
# Every input port must meet a buffer first. The pin stands at the west end of
# the north edge, so the larger spare buffer of the group nearest the pin
# takes it and drives the long wire to the register block.
set pin_box [[lindex [[$block findBTerm {ahb_hwdata[3]}] getBPins] 0] getBBox]
gate data_buffer buf_b [list A data_port] data_3 spare_g* [$pin_box xCenter] [$pin_box yCenter]

# STATUS leaving non-zero
gate running     inv  [list A in_reset] running
gate busy_or     nand [list A dirty_n B carrying_n] dirty_or_carrying
gate idle        nor  [list A dirty_or_carrying B core_in_reset] idle
gate prev_d      nor  [list A idle B in_reset] prev_d
gate busy        inv  [list A idle] busy
flop prev prev_d u_regs.status_busy_q
gate event       nor  [list A prev_n B busy] event

# IRQ_STATUS[3], READY
gate clear_n     nand [list A write_irq B data_3] clear_n
gate ready_d     nor  [list A ready_next_n B in_reset] ready_d
flop ready ready_d {u_regs.irq_status[3]}
gate ready       inv  [list A ready_n] ready
gate ready_next_n aoi [list A1 ready A2 clear_n B1 event B2 event] ready_next_n

# IRQ_ENABLE[3]
gate enable_d    nor  [list A enable_next_n B in_reset] enable_d
flop enable enable_d {u_regs.irq_enable[3]}
gate enable      inv  [list A enable_n] enable
gate enable_next_n aoi [list A1 load_en A2 data_3 B1 load_en_n B2 enable] enable_next_n

# irq
gate irq_term    nor  [list A ready_n B enable_n] irq_term
gate irq_term_n  nand [list A irq_term B running] irq_term_n
rewire_d {u_regs.irq$_DFF_P_} irq_old irq_d
gate irq_old_n   inv  [list A irq_old] irq_old_n
gate irq_d       nand [list A irq_old_n B irq_term_n] irq_d

# read data bit 3
gate loading     inv  [list A hold] loading
gate bit3        oai  [list A1 select_4_n A2 ready_n B1 select_5_n B2 enable_n] bit3
gate bit3_load_n nand [list A loading B bit3] bit3_load_n
rewire_d {u_regs.u_bus.rdata_q[3]$_DFFE_PP_} bit3_old bit3_d
gate bit3_old_n  inv  [list A bit3_old] bit3_old_n
gate bit3_d      nand [list A bit3_old_n B bit3_load_n] bit3_d

# read data bit 16, VERSION minor 1
gate bit16_load_n nand [list A loading B select_1] bit16_load_n
rewire_d {u_regs.u_bus.rdata_q[16]$_DFFE_PP_} bit16_old bit16_d
gate bit16_old_n inv  [list A bit16_old] bit16_old_n
gate bit16_d     nand [list A bit16_old_n B bit16_load_n] bit16_d

# routing
# The changed nets lose their wires, and this session writes the patched
# database and its DEF. The changed nets are routed again in a scratch session
# with every other net held (flow/eco1_route.tcl), and a third session puts
# their new wires into the patched database (flow/eco1_wires.tcl). Fill
# stays, so the router works round it.
puts "eco: [dict size $used] spare cells used, [dict size $changed] nets changed"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set report [open $::env(JADE_ECO_CHANGED) w]
puts $report "cells [llength [$block getInsts]]"
foreach name [dict keys $changed] { puts $report $name }
close $report
foreach name [lsort [dict keys $used]] { puts "eco: used $name" }
set report [open $::env(REPORTS_DIR)/eco1_registers.txt w]
foreach entry $registers { puts $report [join $entry " "] }
close $report

# The cells taken and their groups' ties are held again, so that a later
# repair leaves them as they are.
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  regexp {^(spare_[a-z]+[0-9]+)_} $name -> group
  foreach tie [list ${group}_low ${group}_high] {
    set net [$block findNet $tie]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}

write_db $::env(RESULTS_DIR)/eco1_patched.odb
write_def $::env(JADE_ECO_DEF)
