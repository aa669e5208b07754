# Failing setup endpoints of one corner and mode, by class of path
#
# Reads a final DEF, its parasitics and a mode's constraints in OpenROAD, and
# prints for each class of endpoint (or, for ports and memories, of start or
# end) the number of failing endpoints and the worst slack, then the worst
# paths of each failing class. The classes follow the block plan's list for
# the first timing at a new period: the angle units' stage_x and stage_y,
# the lanes, memory paths, ports, clock gates and resets; the rest of the
# logic is counted by unit.
#
# Environment: TC_LEFS, TC_LIBS, TC_DEF, TC_SPEF, TC_SDC, and optionally
# TC_PATHS (worst paths printed per failing class, default 3).

foreach lef $::env(TC_LEFS) { read_lef $lef }
foreach library $::env(TC_LIBS) { read_liberty $library }
read_def $::env(TC_DEF)
read_spef $::env(TC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TC_SDC)
set_propagated_clock [all_clocks]
set per_class [expr {[info exists ::env(TC_PATHS)] ? $::env(TC_PATHS) : 3}]

proc class_of {start end} {
  set macro_pattern {u_bank[0-9]+/|u_inbuf[01]/|u_regfile\.u_mem|fake}
  if {![string match */* $start]} { return "port in" }
  if {![string match */* $end]} { return "port out" }
  if {[regexp {/(RESET|SET|CLR|PRE|RN|SN)$} $end]} { return "reset" }
  if {[regexp {u_icg|clock_gate|/ENA$|/SE$} $end]} { return "clock gate" }
  foreach pin [list $start $end] {
    set inst [file dirname $pin]
    set cell [get_cells -quiet $inst]
    if {$cell ne "" && [string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
      return "memory"
    }
  }
  if {[regexp {u_angle} $end]} {
    if {[regexp {stage_x} $end]} { return "angle stage_x" }
    if {[regexp {stage_y} $end]} { return "angle stage_y" }
    return "angle other"
  }
  if {[regexp {u_lane|\.lanes} $end]} { return "lane" }
  if {[regexp {^(u_[a-z0-9_]+)} $end unit]} { return "logic $unit" }
  return "logic top"
}

# every failing endpoint, up to a bound far above what a near miss gives
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
array set count {}
array set worst {}
array set examples {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set worst($class) $slack
    set examples($class) {}
  }
  incr count($class)
  if {$slack < $worst($class)} { set worst($class) $slack }
  if {[llength $examples($class)] < $per_class} {
    lappend examples($class) [format "%8.1f  %s -> %s" $slack $start $end]
  }
}

set worst_all 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set worst_all [expr {min($worst_all, [get_property $path slack])}]
}
puts [format "worst setup slack %.1f ps, %d failing endpoints" $worst_all [llength $paths]]
puts [format "%-20s %9s %11s" class endpoints "worst (ps)"]
foreach class [lsort [array names count]] {
  puts [format "%-20s %9d %11.1f" $class $count($class) $worst($class)]
}
foreach class [lsort [array names count]] {
  puts "\n$class"
  foreach line $examples($class) { puts $line }
}
set hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
puts [format "\nworst hold slack %.1f ps at %s" [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
