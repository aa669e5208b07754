# Cell and area growth from the synthesized netlist to each saved layout stage

set netlist $::env(JADE_NETLIST)
set results $::env(JADE_RESULTS)
set stages {2_floorplan 3_place 4_cts 5_route 6_final}
set others_limit 0.01

set missing {}
foreach file [list $netlist {*}[lmap stage $stages { file join $results $stage.odb }]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "ERROR cell growth: missing [join $missing {, }]"
  exit 1
}

# Every instance as name -> {master area kind}. Fill and decap are kept apart,
# because the final utilization counts neither.
set master_info [dict create]
proc read_cells {} {
  global master_info
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_info $name]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
      } else {
        set kind cell
      }
      dict set master_info $name [list $area $kind]
    }
    dict set cells [$inst getName] [list $name {*}[dict get $master_info $name]]
  }
  return $cells
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design jade
set synth [read_cells]
ord::clear

set synth_count 0
set synth_area 0.0
set synth_macro_area 0.0
dict for {name entry} $synth {
  lassign $entry master area kind
  switch $kind {
    cell { incr synth_count; set synth_area [expr {$synth_area + $area}] }
    macro { set synth_macro_area [expr {$synth_macro_area + $area}] }
  }
}
if {$synth_count == 0} {
  puts "ERROR cell growth: no cells read from $netlist"
  exit 1
}

# classes
set classes {
  "clock tree" "setup repair" "hold buffers" "tap cells" "antenna diodes" "tie cells"
  "port buffers" "design repair" "scan" "others"
}

# New cells are told apart by the names that the flow's commands give them.
# Timing-driven global placement runs repair_design and keeps its buffers
# under the name rebuffer, which timing repair uses too, so a rebuffer cell
# that first appears in placement counts as design repair.
proc new_class {name master stage} {
  if {[regexp {^TAPCELL} $master] || [regexp {^(TAP_|PHY_EDGE_ROW)} $name]} { return "tap cells" }
  if {[regexp {^ANTENNA} $name] || [regexp {^DIODE} $master]} { return "antenna diodes" }
  if {[regexp {^TIE(HI|LO)} $master]} { return "tie cells" }
  if {[regexp {^(clkbuf|clkload|clkinv|clkgate|clone_clk)} $name] || [regexp {^ICG} $master]} { return "clock tree" }
  if {[regexp {^hold[0-9]+$} $name]} { return "hold buffers" }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
  if {[regexp {^(wire|max_cap|max_length|load_slew|fanout|max_fanout)[0-9]+$} $name]} { return "design repair" }
  if {[regexp {^rebuffer[0-9]+$} $name]} {
    return [expr {$stage eq "3_place" ? "design repair" : "setup repair"}]
  }
  if {[regexp {^(split|remap|clone|gate_clone)[0-9]+$} $name]} { return "setup repair" }
  if {[regexp {^(scan_|lockup)} $name] || [regexp {^(SDF|DLL|DHL)} $master]} { return "scan" }
  return others
}

# Synthesized cells that vanish were taken out by timing repair (unbuffering
# and rebuilt logic), except in placement, where the buffers are removed ahead
# of the timing-driven repair.
proc removed_class {master stage} {
  if {[regexp {^TIE(HI|LO)} $master]} { return "tie cells" }
  if {[regexp {^ICG} $master]} { return "clock tree" }
  return [expr {$stage eq "3_place" ? "design repair" : "setup repair"}]
}

proc add {tally class field count area} {
  upvar $tally counts
  foreach {key value} [list $field $count ${field}_area $area] {
    set old [expr {[dict exists $counts $class $key] ? [dict get $counts $class $key] : 0}]
    dict set counts $class $key [expr {$old + $value}]
  }
}

# hold buffers by the pins they pad
proc hold_sinks {net depth seen} {
  upvar $seen visited
  set kinds {}
  if {[dict exists $visited [$net getName]]} { return $kinds }
  dict set visited [$net getName] 1
  if {[llength [$net getBTerms]]} { lappend kinds "output port" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kinds "macro input"
    } elseif {[$master isSequential]} {
      switch [[$iterm getMTerm] getName] {
        SI { lappend kinds "scan input" }
        SE { lappend kinds "scan enable" }
        default { lappend kinds "register data" }
      }
    } elseif {$depth < 6} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[hold_sinks [$output getNet] [expr {$depth + 1}] visited]
        }
      }
    } else {
      lappend kinds "logic over six levels"
    }
  }
  lsort -unique $kinds
}

# stages
set first_seen [dict create]
set removed_at [dict create]
set failures 0
foreach stage $stages {
  read_db [file join $results $stage.odb]
  set cells [read_cells]
  set core [core_area]
  dict set summary $stage core $core

  dict for {name entry} $cells {
    if {![dict exists $synth $name] && ![dict exists $first_seen $name]} {
      dict set first_seen $name $stage
    }
  }
  dict for {name entry} $synth {
    if {![dict exists $cells $name] && ![dict exists $removed_at $name]} {
      dict set removed_at $name $stage
    }
  }

  set tally [dict create]
  foreach class $classes {
    foreach field {added removed resized} { add tally $class $field 0 0.0 }
  }
  set count 0
  set area 0.0
  set macro_area 0.0
  set fill 0
  set taps 0
  dict for {name entry} $cells {
    lassign $entry master cell_area kind
    if {$kind eq "fill"} { incr fill; continue }
    if {$kind eq "macro"} { set macro_area [expr {$macro_area + $cell_area}]; continue }
    incr count
    set area [expr {$area + $cell_area}]
    if {[dict exists $synth $name]} {
      lassign [dict get $synth $name] old_master old_area
      if {$old_master eq $master} continue

      # A flop's step to its scan twin counts as scan, and any later sizing
      # of the scan flop as setup repair.
      set change [expr {$cell_area - $old_area}]
      if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $old_master -> vt] && [regexp {^SDF} $master]} {
        set twin_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set twin [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        add tally scan resized 1 [expr {$twin - $old_area}]
        set change [expr {$cell_area - $twin}]
        if {$master ne "SDFHx1_ASAP7_75t_$vt"} { add tally "setup repair" resized 1 $change }
      } elseif {[regexp {^TIE(HI|LO)} $old_master]} {
        add tally "tie cells" resized 1 $change
      } elseif {[regexp {^ICG} $old_master]} {
        add tally "clock tree" resized 1 $change
      } else {
        add tally "setup repair" resized 1 $change
      }
    } else {
      set class [new_class $name $master [dict get $first_seen $name]]
      if {$class eq "tap cells"} { incr taps }
      add tally $class added 1 $cell_area
    }
  }
  dict for {name entry} $synth {
    lassign $entry master old_area kind
    if {$kind ne "cell" || [dict exists $cells $name]} continue
    add tally [removed_class $master [dict get $removed_at $name]] removed 1 [expr {-$old_area}]
  }

  # The classes must account for every cell and every square micron.
  set net_count 0
  set net_area 0.0
  set added 0
  foreach class $classes {
    set row [dict get $tally $class]
    incr added [dict get $row added]
    incr net_count [expr {[dict get $row added] - [dict get $row removed]}]
    set net_area [expr {$net_area + [dict get $row added_area] + [dict get $row removed_area] + [dict get $row resized_area]}]
  }
  if {$synth_count + $net_count != $count || abs($synth_area + $net_area - $area) > 0.01} {
    puts "ERROR cell growth: $stage classes give [expr {$synth_count + $net_count}] cells and [format %.2f [expr {$synth_area + $net_area}]] um2, the layout has $count and [format %.2f $area]"
    incr failures
  }

  # Unknown cells may stay only as a small share of the growth.
  set others [dict get $tally others]
  set others_area [expr {[dict get $others added_area] + [dict get $others removed_area] + [dict get $others resized_area]}]
  if {$added && ([dict get $others added] > $others_limit * $added || abs($others_area) > $others_limit * abs($net_area))} {
    puts "ERROR cell growth: $stage has [dict get $others added] unclassified cells ([format %.2f $others_area] um2), over [expr {100 * $others_limit}]% of the growth"
    set shown 0
    dict for {name entry} $cells {
      if {![dict exists $synth $name] && [lindex $entry 2] eq "cell" && [new_class $name [lindex $entry 0] [dict get $first_seen $name]] eq "others"} {
        puts "  unclassified $name [lindex $entry 0]"
        if {[incr shown] == 10} break
      }
    }
    incr failures
  }

  dict set summary $stage count $count
  dict set summary $stage area $area
  dict set summary $stage macro_area $macro_area
  dict set summary $stage fill $fill
  dict set summary $stage taps $taps
  dict set summary $stage tally $tally

  if {$stage eq [lindex $stages end]} {
    set block [ord::get_db_block]
    set hold_kinds [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      set visited [dict create]
      set kinds [hold_sinks $out 0 visited]
      dict incr hold_kinds [expr {[llength $kinds] ? [join $kinds " and "] : "nothing"}]
    }

    # Scan links by clock leaf. A link whose two flops hang on different leaf
    # buffers sees the skew between them on its shift path.
    set links [dict create "other driver" 0]
    foreach leaf {"one leaf" "two leaves"} {
      foreach field {links padded buffers} { dict set links "$leaf $field" 0 }
    }
    foreach inst [$block getInsts] {
      set scan_input [$inst findITerm SI]
      if {$scan_input eq "NULL" || $scan_input eq "" || [$scan_input getNet] eq "NULL"} continue
      set net [$scan_input getNet]
      set buffers 0
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^hold[0-9]+$} [$driver getName]]} break
        incr buffers
        set net [[$driver findITerm A] getNet]
      }
      if {$driver eq "" || ![[$driver getMaster] isSequential]} {
        dict incr links "other driver"
        continue
      }
      set leaf [expr {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "one leaf" : "two leaves"}]
      dict incr links "$leaf links"
      dict incr links "$leaf padded" [expr {$buffers > 0}]
      dict incr links "$leaf buffers" $buffers
    }

    # scan enable tree, up to the flops and clock gates
    set scan_enable [dict create]
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
        set master [[$inst getMaster] getName]
        set class [expr {[dict exists $synth [$inst getName]] ? "synthesis" : [new_class [$inst getName] $master [dict get $first_seen [$inst getName]]]}]
        add scan_enable $class cells 1 [lindex [dict get $master_info $master] 0]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  ord::clear
}

# report
set final [lindex $stages end]
set core [dict get $summary $final core]
set tally [dict get $summary $final tally]
set growth_count [expr {[dict get $summary $final count] - $synth_count}]
set growth_area [expr {[dict get $summary $final area] - $synth_area}]
set start_utilization [expr {100 * ($synth_area + $synth_macro_area) / $core}]

puts ""
puts [format "synthesized netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros, %.1f%% of the final core (%.1f um2)" \
  $synth_count $synth_area $synth_macro_area $start_utilization $core]
puts [format "%s: %d cells (%d without tap cells), %.1f um2, %d fill and decap cells left out" \
  $final [dict get $summary $final count] [expr {[dict get $summary $final count] - [dict get $summary $final taps]}] \
  [dict get $summary $final area] [dict get $summary $final fill]]
puts ""
puts "growth by class, synthesis to $final"
puts [format "%-15s %7s %7s %7s %7s %10s %10s %7s %7s" class added removed net resized "resize um2" "area um2" share points]
foreach class $classes {
  set row [dict get $tally $class]
  set net [expr {[dict get $row added] - [dict get $row removed]}]
  set class_area [expr {[dict get $row added_area] + [dict get $row removed_area] + [dict get $row resized_area]}]
  puts [format "%-15s %7d %7d %7d %7d %10.1f %10.1f %6.1f%% %7.2f" $class [dict get $row added] [dict get $row removed] \
    $net [dict get $row resized] [dict get $row resized_area] $class_area [expr {100 * $class_area / $growth_area}] \
    [expr {100 * $class_area / $core}]]
}
puts [format "%-15s %7s %7s %7d %7s %10s %10.1f %6.1f%% %7.2f" total "" "" $growth_count "" "" $growth_area 100.0 \
  [expr {100 * $growth_area / $core}]]

puts ""
puts "growth by stage"
puts [format "%-12s %8s %8s %10s %9s %12s" stage cells "+cells" "area um2" "+um2" utilization]
set previous_count $synth_count
set previous_area $synth_area
puts [format "%-12s %8d %8s %10.1f %9s %11.1f%%" synthesis $synth_count "" $synth_area "" $start_utilization]
foreach stage $stages {
  set count [dict get $summary $stage count]
  set area [dict get $summary $stage area]
  set utilization [expr {100 * ($area + [dict get $summary $stage macro_area]) / [dict get $summary $stage core]}]
  puts [format "%-12s %8d %+8d %10.1f %+9.1f %11.1f%%" $stage $count [expr {$count - $previous_count}] $area \
    [expr {$area - $previous_area}] $utilization]
  set previous_count $count
  set previous_area $area
}

puts ""
puts "net cells and area (um2) that each stage adds, by class"
puts [format "%-15s %s" class [join [lmap stage $stages { format "%17s" $stage }] ""]]
foreach class $classes {
  set line [format "%-15s" $class]
  set previous_net 0
  set previous_class_area 0.0
  foreach stage $stages {
    set row [dict get [dict get $summary $stage tally] $class]
    set net [expr {[dict get $row added] - [dict get $row removed]}]
    set class_area [expr {[dict get $row added_area] + [dict get $row removed_area] + [dict get $row resized_area]}]
    append line [format "%17s" [format "%+d / %+.1f" [expr {$net - $previous_net}] [expr {$class_area - $previous_class_area}]]]
    set previous_net $net
    set previous_class_area $class_area
  }
  puts $line
}

puts ""
puts "hold buffers in $final by the pins they pad"
dict for {kinds count} [lsort -stride 2 -index 1 -integer -decreasing $hold_kinds] {
  puts [format "%7d  %s" $count $kinds]
}

puts ""
puts "scan links in $final by clock leaf"
foreach leaf {"one leaf" "two leaves"} {
  puts [format "%7d links on %-10s %6d padded, %6d hold buffers" [dict get $links "$leaf links"] $leaf \
    [dict get $links "$leaf padded"] [dict get $links "$leaf buffers"]]
}
puts [format "%7d scan inputs driven by other cells, not traced" [dict get $links "other driver"]]

puts ""
puts "scan enable tree in $final by class"
dict for {class row} $scan_enable {
  puts [format "%7d  %-15s %8.1f um2" [dict get $row cells] $class [dict get $row cells_area]]
}

if {$failures} {
  puts "CELL GROWTH FAIL: $failures errors"
  exit 1
}
puts "CELL GROWTH PASS: every cell classified, others within [expr {100 * $others_limit}]% of the growth"
