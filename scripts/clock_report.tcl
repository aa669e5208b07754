# Clock arrival, skew and clock-tree slew of a saved layout, one corner and mode

set corner $::env(JADE_CORNER)
set mode $::env(JADE_MODE)
set failures 0

# libraries of this corner only
foreach library $::env(JADE_LIBS) {
  read_liberty $library
}
read_db $::env(JADE_DB)

# The port budgets in the constraints follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(JADE_SDC)
source $::env(JADE_ROOT)/flow/layer_rc.tcl

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "parasitic annotation not read: $text"
  }
  return $count
}

# parasitics as the flow gives them at this stage
set drivers [unannotated_drivers]
lassign $::env(JADE_PARASITICS) kind source_file
puts "database [file tail $::env(JADE_DB)], parasitics $kind [file tail $source_file], corner $corner, mode $mode"
switch $kind {
  spef { read_spef $source_file }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $source_file
    write_spef $::env(JADE_EXTRACTED)
    read_spef $::env(JADE_EXTRACTED)
  }
  estimate { estimate_parasitics -placement }
  default { error "unknown parasitics $kind" }
}

# Nearly every driver must carry wires, or the arrivals are those of an
# unrouted tree. Placement estimates leave out abutting buffers and tie cells,
# about 2% of the drivers.
set unannotated [unannotated_drivers]
puts "parasitics: $unannotated of $drivers drivers without wires"
if {$unannotated > 0.1 * $drivers} {
  puts "ERROR parasitics missing on $unannotated of $drivers drivers"
  incr failures
}
set_propagated_clock [all_clocks]

# clock sinks
# The timer lists only one clock pin of each register file among the
# registers, so the macros' clock pins are collected from their own inputs.
set macro_cells [get_cells -quiet -filter "ref_name =~ fake*"]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin registers
}
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    lappend sinks $pin macros
  }
}
if {[llength $macro_cells] != 10} {
  puts "ERROR expected the ten macros, found [llength $macro_cells]"
  incr failures
}

# Each arrival is the mean of the early and late arrival, which takes out the
# symmetric on-chip variation derate. The derated extremes are kept as well.
set unclocked 0
set macro_lines {}
foreach {pin group} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    if {$unclocked <= 10} { puts "ERROR [get_full_name $pin] has [llength $clocks] clocks" }
    continue
  }
  set clock [get_name $clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    incr unclocked
    if {$unclocked <= 10} { puts "ERROR [get_full_name $pin] has no arrival" }
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  foreach key [list "$clock $group" "$clock all"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set total($key) 0.0
      set first($key) $arrival
      set last($key) $arrival
      set first_early($key) $early
      set last_late($key) $late
      set first_pin($key) [get_full_name $pin]
      set last_pin($key) [get_full_name $pin]
    }
    incr count($key)
    set total($key) [expr {$total($key) + $arrival}]
    if {$arrival < $first($key)} {
      set first($key) $arrival
      set first_pin($key) [get_full_name $pin]
    }
    if {$arrival > $last($key)} {
      set last($key) $arrival
      set last_pin($key) [get_full_name $pin]
    }
    set first_early($key) [expr {min($first_early($key), $early)}]
    set last_late($key) [expr {max($last_late($key), $late)}]
  }
  if {$group eq "macros"} {
    lappend macro_lines [format "  %-26s %-10s %7.1f  (early %.1f, late %.1f)" [get_full_name $pin] $clock $arrival $early $late]
  }
}
if {$unclocked} {
  puts "ERROR $unclocked clock sinks have no single clock arrival"
  incr failures
}

# arrival table
puts ""
puts "clock arrival in ps at corner $corner (mode $mode)"
puts [format "%-10s %-9s %6s %9s %9s %9s %7s %13s %13s" clock group sinks earliest insertion latest skew "early (OCV)" "late (OCV)"]
foreach clock {core_clk fabric_clk} {
  foreach group {registers macros all} {
    set key "$clock $group"
    if {![info exists count($key)]} {
      if {$group ne "macros" || $clock eq "core_clk"} {
        puts "ERROR no $group sinks on $clock"
        incr failures
      }
      continue
    }
    puts [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %7.1f %13.1f %13.1f" $clock $group $count($key) \
      $first($key) [expr {$total($key) / $count($key)}] $last($key) [expr {$last($key) - $first($key)}] \
      $first_early($key) $last_late($key)]
  }
}
foreach clock {core_clk fabric_clk} {
  set key "$clock all"
  if {![info exists count($key)]} continue
  puts "$clock earliest sink $first_pin($key)"
  puts "$clock latest sink $last_pin($key)"
}
puts ""
puts "macro clock pins, arrival in ps"
foreach line $macro_lines { puts $line }

# clock-tree slew
# Every pin on a clock net is read, the macros' clock pins included. Only a
# set_max_transition with -clock_path in the constraints is judged.
set tree_slews {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set name [get_full_name $pin]
    if {[dict exists $tree_slews $name]} continue
    set clocks [lmap object [get_property $pin clocks] { get_name $object }]
    set slew [get_property $pin slew_max]
    if {![llength $clocks] || ![string is double -strict $slew]} {
      puts "ERROR no clock or no slew at $name"
      incr failures
      continue
    }
    dict set tree_slews $name [list $slew $clocks]
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $tree_slews { list $name [lindex $entry 0] }]]
puts ""
puts [format "clock-tree slew at corner %s (mode %s): %d pins, largest:" $corner $mode [llength $ranked]]
foreach entry [lrange $ranked 0 4] {
  puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

set limits {}
set sdc_file [open $::env(JADE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.eE+-]+)\s} $line -> value]} {
    puts "ERROR slew limit not read: $line"
    incr failures
    continue
  }
  if {![regexp {\[(all_clocks|get_clocks[^\]]*)\]} $line -> clock_query]} {
    puts "ERROR clocks of the slew limit not read: $line"
    incr failures
    continue
  }
  foreach clock [eval $clock_query] {
    lappend limits [get_name $clock] $value
  }
}

if {![llength $limits]} {
  puts "no clock-path slew limit in [file tail $::env(JADE_SDC)], clock-tree slew not judged"
}
foreach {clock value} $limits {
  set checked 0
  set over 0
  dict for {name entry} $tree_slews {
    lassign $entry slew clocks
    if {[lsearch -exact $clocks $clock] < 0} continue
    incr checked
    if {$slew > $value} {
      incr over
      if {$over <= 20} { puts [format "ERROR slew %.1f ps over %.1f ps at %s (%s)" $slew $value $name $clock] }
    }
  }
  puts [format "clock-tree slew limit %.1f ps on %s: %d pins checked, %d over" $value $clock $checked $over]
  if {!$checked} {
    puts "ERROR no clock-tree pin of $clock was checked"
    incr failures
  }
  incr failures $over
}

if {$failures} {
  puts "CLOCK REPORT FAIL ($failures)"
  exit 1
}
puts "CLOCK REPORT DONE"
