# Memory clock gates off the tree (level jade_lp)

# Each memory clock pin of jade_lp is driven by a clock gate of its own, whose
# output net holds only that pin. The gate's clock input is taken off the tree
# here, with the registers of the net that it was on, and cts_gates_post.tcl
# hangs each gate where the released levels hang the memory's clock buffer:
# on the net that feeds the leaf buffer of the nearest register.
set block [ord::get_db_block]
set ::jade_macro_clocks {}
set ::jade_macro_gates {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {clk$} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/$pin_name has no net"
    }
    incr macro_pins
    set gates {}
    set others 0
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        lappend gates [$sink getInst]
      } elseif {$sink ne $iterm} {
        incr others
      }
    }
    if {[llength $gates] != 1 || ![string match ICG* [[[lindex $gates 0] getMaster] getName]] || $others != 0} {
      error "clock tree: [$inst getName]/$pin_name is not alone on the output of one clock gate"
    }
    set gate [lindex $gates 0]
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set registers {}
    foreach sink [$clock_net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers [[$sink getInst] getName]
      }
    }
    if {[llength $registers] == 0} {
      error "clock tree: the clock of [$gate getName] reaches no register"
    }
    lappend ::jade_macro_gates [list [$gate getName] [$inst getName] $pin_name [$clock_net getName] $registers]
    $clock_iterm disconnect
  }
}
if {[llength $::jade_macro_gates] != $macro_pins} {
  error "clock tree: [llength $::jade_macro_gates] gates for $macro_pins memory clock pins"
}
puts "clock tree: [llength $::jade_macro_gates] memory clock gates held off the tree, one for each memory clock pin"
