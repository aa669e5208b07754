# Final netlist for the equivalence check

read_db $::env(EQ_DATABASE)

# Taps, fillers and decaps have supply pins alone and no timing view, so they
# are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "cells left out: [llength $physical] masters without signal pins"

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
