# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The scan commands do not work on this platform, so every DFFHQNx1 is
# replaced by its scan twin SDFHx1 here. SE and SI stay open until the chains
# are stitched after global placement.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFH|DFFL|DHL|DLL)} $master_name] && ![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} $master_name]} {
    puts "scan swap: $master_name at [$inst getName] has no scan twin"
    incr plain
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} $master_name -> vt]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFHx1"
if {$plain} { error "scan swap: $plain flops have no scan twin" }

# The layout leaves scan_en free so that the shift paths get hold repair too.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
