# The changed nets' new wires, put into the patched database
#
# The scratch session (flow/eco1_route.tcl) routed the changed nets alone and
# wrote their wires as text. Here the patched database, in which every other
# net keeps the base's wires untouched, gets those wires, each read back and
# held to its text. The result is the database that the final report and GDS
# steps take.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
load_design eco1_patched.odb eco_base.sdc
set block [ord::get_db_block]

set file [open $::env(JADE_ECO_CHANGED)]
gets $file
set changed [split [string trim [read $file]] "\n"]
close $file

set wires {}
set name ""
set file [open $::env(JADE_ECO_WIRES)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    if {$name ni $changed} { error "eco wires: $name is not a changed net" }
    dict set wires $name {}
  } elseif {$name eq ""} {
    error "eco wires: a wire line before any net in $::env(JADE_ECO_WIRES)"
  } else {
    dict lappend wires $name $line
  }
}
close $file

dict for {name lines} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco wires: no net $name in the patched database" }
  set wire [eco_encode_wire $net $lines]
  if {[eco_wire_lines $wire] ne $lines} { error "eco wires: the wire of $name reads back other than its text" }
}
puts "eco wires: [dict size $wires] nets take their new wires"

set report [open $::env(REPORTS_DIR)/eco1_nets.txt w]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $changed {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} { set length [expr {[$wire getLength] / double($units)}] }
  puts $report [format "%s %.1f" $name $length]
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
