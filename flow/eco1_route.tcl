# Routing of the ECO's changed nets alone, with every other net held
#
# A scratch session reads the patched design from DEF, as sign-off's closing
# notes advise for held routing (section 'ECOs'; the same steps from the
# database were not tried here). Every net that the ECO did not
# change becomes a special net whose special wires are its present shapes, so
# the routers take it as fixed metal: no other wire, via or clock trunk can
# move. The changed nets are then routed, and their wires are written as text
# for the session that puts them into the patched database (flow/eco1_wires.tcl).
source [file join [file dirname [info script]] eco_wires.tcl]

set lefs [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
read_lef $::env(TECH_LEF)
foreach lef $lefs { read_lef $lef }
read_def $::env(JADE_ECO_DEF)
set block [ord::get_db_block]

# The first session wrote the count of cells and the changed nets.
set file [open $::env(JADE_ECO_CHANGED)]
set header [gets $file]
set changed [split [string trim [read $file]] "\n"]
close $file
if {![regexp {^cells ([0-9]+)$} $header -> cells]} { error "eco route: no cell count in $::env(JADE_ECO_CHANGED)" }
if {[llength [$block getInsts]] != $cells} {
  error "eco route: the DEF gives [llength [$block getInsts]] cells, the patched database $cells"
}

# held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getName] in $changed} {
    if {[$net getWire] ne "NULL"} { error "eco route: the changed net [$net getName] still has wires" }
    continue
  }
  set wire [$net getWire]
  set expected {}
  if {$wire ne "NULL"} {
    set bbox [$wire getBBox]
    if {$bbox ne "NULL"} {
      set expected [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  lassign [eco_hold_net $net] count box
  if {$expected ne {} && $box ne $expected} {
    error "eco route: the special wires of [$net getName] span $box, its wires $expected"
  }
  incr held
  incr shapes $count
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no changed net $name in the DEF" }
  if {[$net isSpecial]} { error "eco route: the changed net $name is special" }
}
puts "eco route: $held nets held as $shapes special shapes, [llength $changed] nets to route"

# routing
if {[info exists ::env(NUM_CORES)]} { set_thread_count $::env(NUM_CORES) }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(JADE_ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file size $::env(JADE_ECO_DRC)] > 0} {
  error "eco route: the router leaves violations, listed in $::env(JADE_ECO_DRC)"
}

# wires of the changed nets
set file [open $::env(JADE_ECO_WIRES) w]
set routed 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire eq "NULL"} {
    if {$pins > 1} { error "eco route: the changed net $name, with $pins pins, has no wires" }
    continue
  }
  puts $file [list net $name]
  foreach line [eco_wire_lines $wire] { puts $file $line }
  incr routed
}
close $file
puts "eco route: $routed changed nets routed"
write_def $::env(JADE_ECO_ROUTED_DEF)
