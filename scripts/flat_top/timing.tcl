# Worst slack inside each copy of the block, at one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set design $::env(FLAT_DESIGN)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_NETLIST)
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design $design

# The block alone is one unit. At the top each copy is one, and owns the top
# ports named after it (u_jade2 owns jade2_*).
if {[info exists ::env(FLAT_COPIES)]} {
  set units $::env(FLAT_COPIES)
} else {
  set units [list $design]
}
proc owner {name} {
  global units design
  if {$units eq [list $design]} {
    return $design
  }
  foreach unit $units {
    if {[string match "$unit/*" $name] || [string match "[string range $unit 2 end]_*" $name]} {
      return $unit
    }
  }
  return ""
}

# A module or cell that no netlist or library defines is linked as a black
# box and its paths vanish, so a black box with a connected pin fails. Fill,
# decap and tap cells have no pins in the netlist. The cells are checked one
# by one, because a filter on liberty_cell crashes this OpenSTA.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend boxes $cell
  }
}
set connected [get_pins -quiet -of_objects $boxes]
if {[llength $connected]} {
  set names [lsort -unique [lmap pin $connected { get_property [$pin instance] ref_name }]]
  fail "link: [llength $connected] pins on cells without a library or module ([join [lrange $names 0 4] {, }])"
}
foreach unit $units {
  if {$unit eq $design} {
    puts "cells $unit [llength [get_cells *]]"
    puts "outputs $unit [llength [all_outputs]]"
    continue
  }
  set cells [get_cells -quiet $unit]
  if {![llength $cells] || ![get_property $cells is_hierarchical]} {
    fail "link: $unit is not an instance of the block"
  }
  puts "cells $unit [llength [get_cells $unit/*]]"
}

# parasitics
# The top's own wires carry no parasitics and are timed as ideal. Each SPEF
# is read under the instance path that FLAT_SPEF_PATHS gives it.
if {[info exists ::env(FLAT_SPEF_PATHS)]} {
  foreach spef $::env(FLAT_SPEF) path $::env(FLAT_SPEF_PATHS) {
    puts "spef: [file tail $spef] under $path"
    read_spef -path $path $spef
  }
} else {
  read_spef $::env(FLAT_SPEF)
}

# A copy whose SPEF was not read, or was read under another path, keeps its
# nets unannotated. A copy may have as many unannotated drivers as the block
# alone has inside it (tie cells and unused outputs), and as many partly
# annotated ones as the block alone plus one for each output, because the top
# port at the end of an output net is in no SPEF. The top's own drivers are
# its ports and clock buffers.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation: no counts in report_parasitic_annotation"
}
set counts {}
set section unannotated
set listed 0
foreach line [split $annotation "\n"] {
  if {[string match "*partially unannotated*" $line]} {
    set section partial
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    incr listed
    if {[string first / $driver] >= 0} {
      dict incr counts "[owner $driver] $section"
    }
  }
}
if {$listed != $unannotated + $partial} {
  fail "annotation: $listed drivers listed for $unannotated unannotated and $partial partly annotated"
}
foreach unit $units {
  foreach section {unannotated partial} {
    set count [expr {[dict exists $counts "$unit $section"] ? [dict get $counts "$unit $section"] : 0}]
    puts "annotation $unit $section $count"
    if {[info exists ::env(FLAT_LIMIT_$section)] && $count > $::env(FLAT_LIMIT_$section)} {
      fail "annotation: $unit has $count $section drivers where the block alone has $::env(FLAT_LIMIT_$section), so its parasitics are missing or read under another path"
    }
  }
}

# constraints
# A mode SDC finds the port budgets' reference register from the routed tree.
set ::clock_tree_built 1
puts "sdc: reading [file tail $::env(FLAT_SDC)]"
with_output_to_variable reading { read_sdc $::env(FLAT_SDC) }
puts -nonewline $reading
if {[regexp -line {^(Warning|Error).*$} $reading warning]} {
  fail "sdc: $warning"
}
set_propagated_clock [all_clocks]
puts "sdc: read, [llength [all_clocks]] clocks"
if {[info exists ::env(FLAT_SDC_OUT)]} {
  write_sdc -digits 3 $::env(FLAT_SDC_OUT)
}

# worst slack
# Register to register takes both ends in the same copy. Every endpoint
# counts ports, recovery, removal and clock gates as well, and a path belongs
# to the copy whose pin or top port it ends at.
proc report_worst {check class unit path} {
  global corner mode
  puts [format "slack %s %s %s %s %s %.3f ps, %s to %s" $corner $mode $check $class $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach unit $units {
  dict set clock_pins $unit {}
  dict set data_pins $unit {}
}
foreach kind {clock_pins data_pins} {
  foreach pin [all_registers -$kind] {
    set unit [owner [get_full_name $pin]]
    if {$unit ne ""} {
      dict lappend $kind $unit $pin
    }
  }
}

foreach {check delay} {setup max hold min} {
  foreach unit $units {
    set from [dict get $clock_pins $unit]
    set to [dict get $data_pins $unit]
    if {![llength $from] || ![llength $to]} {
      fail "no registers in $unit"
    }
    set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      fail "no $check path between registers of $unit at $corner $mode"
    }
    report_worst $check register $unit $path
  }

  set ends [find_timing_paths -path_delay $delay -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach path $ends {
    set unit [owner [get_full_name [get_property $path endpoint]]]
    if {$unit ne "" && $unit ni $found} {
      lappend found $unit
      report_worst $check all $unit $path
    }
  }
  foreach unit $units {
    if {$unit ni $found} {
      fail "no $check path ends in $unit among the worst [llength $ends] endpoints at $corner $mode"
    }
  }
}
