# Macro clock pins off the tree

# The tree builder would put the ten macros on a tree of their own, clocked well
# before the registers. Their clock pins are taken off here and hung on the
# register tree once it is built.
set block [ord::get_db_block]
set ::jade_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] isSequential] && ![[[$sink getInst] getMaster] isBlock]} {
        lappend registers [[$sink getInst] getName]
      }
    }
    lappend ::jade_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::jade_macro_clocks] macro clock pins held off the tree"
