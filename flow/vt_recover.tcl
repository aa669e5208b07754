# SLVT to LVT swaps on the routed design, for leakage

set setup_margin 30.0
set slvt_limit 0.32

# Hold keeps the 5 ps that the routed repair leaves for sign-off's own
# extraction, or the starting slack where that is already smaller.
set hold_margin 5.0

set started [clock milliseconds]
set db [ord::get_db]
set block [ord::get_db_block]

# worst setup slack through a cell, INF where nothing is timed
# A pin's slack is the worst of both corners, so it is never more than the
# slack at SS.
proc vt_cell_slack {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# swapped cells under the margin, and the rest
proc vt_split {entries margin} {
  set short {}
  set rest {}
  foreach entry $entries {
    set slack [vt_cell_slack [lindex $entry 0]]
    if {$slack eq "INF" || $slack < $margin} { lappend short $entry } else { lappend rest $entry }
  }
  list $short $rest
}

# endpoints under a slack, with their worst slack
proc vt_endpoints {delay scenes limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
  }
  return $found
}

# endpoints now under their floor, the margin or a lower starting slack
proc vt_losses {delay scenes margin start} {
  set losses {}
  dict for {name slack} [vt_endpoints $delay $scenes $margin] {
    if {![dict exists $start $name] || $slack < [dict get $start $name]} {
      lappend losses [format "%s %.2f ps" $name $slack]
    }
  }
  return $losses
}

proc vt_worst {delay scenes} {
  set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "vt_recover: no $delay paths at $scenes" }
  get_property [lindex $paths 0] slack
}

# SLVT share of the standard cells, without taps, fill and decap
proc vt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {!$cells} { error "vt_recover: no standard cells in the block" }
  list [expr {double($slvt) / $cells}] $cells
}

proc vt_leakage {} {
  with_output_to_variable report { report_power -scene slow -digits 6 }
  foreach line [split $report \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return $leakage
    }
  }
  error "vt_recover: report_power at slow has no Total line"
}

# Size, pin shapes and routing obstructions of a master. Implant layers are
# left out, because they are what tells the two flavours apart.
proc vt_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set shape [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shape [lsort $obstructions]
}

proc vt_set {entries column} {
  foreach entry $entries {
    set cell [lindex $entry 0]
    if {![replace_cell $cell [lindex $entry $column]]} {
      error "vt_recover: [get_full_name $cell] did not take [lindex $entry $column]"
    }
  }
}

# parasitics
# Every routed net must carry extracted parasitics, or the slacks below are
# those of bare pins. Drivers that are left open have no wire and no
# parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "vt_recover: report_parasitic_annotation gave no count"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && $iterm ne ""} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} { error "vt_recover: unannotated driver $name is not in the block" }
    set net [$bterm getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend bare $name }
}
if {[llength $bare]} {
  error "vt_recover: [llength $bare] routed drivers have no parasitics, such as [lindex $bare 0]"
}

# starting point
lassign [vt_share $block] share_before cell_count
set leakage_before [vt_leakage]
set setup_before [vt_worst max slow]
set hold_fast_before [vt_worst min fast]
set hold_slow_before [vt_worst min slow]
if {min($hold_fast_before, $hold_slow_before) < 0} {
  error "vt_recover: hold fails before any swap ([format %.2f [expr {min($hold_fast_before, $hold_slow_before)}]] ps)"
}
set setup_start [vt_endpoints max slow $setup_margin]
set hold_start [vt_endpoints min {slow fast} $hold_margin]
set slvt_start [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
  dict set slvt_start [get_full_name $cell] [list $cell [get_property $cell ref_name]]
}

# candidates
# Clock-tree cells, memories, dont_touch cells and cells that the loaded
# constraints do not time stay as they are. A register's own clock pin is no
# reason to keep it.
set skipped [dict create clock 0 untimed 0 short 0 dont_touch 0 footprint 0]
set twins [dict create]
set candidates {}
dict for {name start} $slvt_start {
  set cell [lindex $start 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "vt_recover: $name is not in the block" }
  if {[$inst isDoNotTouch]} { dict incr skipped dont_touch; continue }
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr skipped clock
    continue
  }
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    if {$iterm eq "NULL"} { error "vt_recover: [get_full_name $pin] is not in the block" }
    set net [$iterm getNet]
    if {[llength [get_property $pin clocks]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} { set on_clock 1 }
  }
  if {$on_clock} { dict incr skipped clock; continue }

  set slvt_master [get_property $cell ref_name]
  if {![dict exists $twins $slvt_master]} {
    set lvt_master [regsub {_SL$} $slvt_master _L]
    set lvt [$db findMaster $lvt_master]
    set same [expr {$lvt ne "NULL" && [llength [get_lib_cells -quiet */$lvt_master]] > 0}]
    if {$same} { set same [expr {[vt_footprint $lvt] eq [vt_footprint [$db findMaster $slvt_master]]}] }
    dict set twins $slvt_master [expr {$same ? $lvt_master : ""}]
  }
  set lvt_master [dict get $twins $slvt_master]
  if {$lvt_master eq ""} { dict incr skipped footprint; continue }

  set slack [vt_cell_slack $cell]
  if {$slack eq "INF"} { dict incr skipped untimed; continue }
  if {$slack < $setup_margin} { dict incr skipped short; continue }
  lappend candidates [list $cell $slvt_master $lvt_master $slack]
}
puts [format "vt_recover: %d SLVT cells, %d candidates, kept: %s" [dict size $slvt_start] [llength $candidates] $skipped]

# swaps
# Batches go in order of setup room, largest first, and a rejected batch comes
# back in smaller pieces in the next pass, down to single cells.
set batch_size 32
set pending [lsort -real -decreasing -index 3 $candidates]
set passes 0
set accepted {}
set kept [dict create room 0 own 0 through 0 setup 0 hold 0]
while {[llength $pending]} {
  incr passes
  set retry {}
  set taken 0
  for {set first 0} {$first < [llength $pending]} {incr first $batch_size} {
    set batch {}
    foreach entry [lrange $pending $first [expr {$first + $batch_size - 1}]] {
      set slack [vt_cell_slack [lindex $entry 0]]
      if {$slack ne "INF" && $slack >= $setup_margin} { lappend batch $entry } else { dict incr kept room }
    }
    if {![llength $batch]} continue
    vt_set $batch 2

    # cells whose own paths fell short
    while {[llength $batch]} {
      lassign [vt_split $batch $setup_margin] short rest
      if {![llength $short]} break
      vt_set $short 1
      if {$batch_size > 1} { lappend retry {*}$short } else { dict incr kept own [llength $short] }
      set batch $rest
    }
    if {![llength $batch]} continue

    # A swap also changes the load on the cell's drivers and on the clock
    # tree, which moves paths that do not pass through the cell.
    set reason ""
    if {[llength [vt_losses max slow $setup_margin $setup_start]]} {
      set reason setup
    } elseif {[llength [vt_losses min {slow fast} $hold_margin $hold_start]]} {
      set reason hold
    }
    if {$reason ne ""} {
      vt_set $batch 1
      if {$batch_size > 1} { lappend retry {*}$batch } else { dict incr kept $reason [llength $batch] }
      continue
    }
    lappend accepted {*}$batch
    incr taken [llength $batch]
  }

  # The same load changes can take an earlier swap's paths under the margin,
  # and such cells go back too.
  while {1} {
    lassign [vt_split $accepted $setup_margin] short rest
    if {![llength $short]} break
    vt_set $short 1
    dict incr kept through [llength $short]
    incr taken -[llength $short]
    set accepted $rest
  }
  puts [format "vt_recover: pass %d, batches of %d, %d swapped, %d to try again (%.0f s)" $passes $batch_size \
    $taken [llength $retry] [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {$batch_size == 1} break
  set batch_size [expr {max(1, $batch_size / 8)}]
  set pending [lsort -real -decreasing -index 3 $retry]
}
puts "vt_recover: candidates kept as SLVT, by reason: $kept"

# result
# The swapped cells are read back from the block, not from the loop's lists.
set swapped_cells {}
dict for {name start} $slvt_start {
  lassign $start cell master
  if {[[[$block findInst $name] getMaster] getName] ne $master} { lappend swapped_cells $cell }
}
set swapped [llength $swapped_cells]
if {$swapped} {
  set swapped_pins [get_pins -of_objects $swapped_cells]
  if {![llength $swapped_pins]} { error "vt_recover: no timing pins found for the swapped cells" }
}

lassign [vt_share $block] share_after cell_count
set leakage_after [vt_leakage]
set setup_after [vt_worst max slow]
set hold_fast_after [vt_worst min fast]
set hold_slow_after [vt_worst min slow]

puts [format "vt_recover: %d cells swapped from SLVT to LVT in %d passes (%.0f s)" $swapped $passes \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts [format "vt_recover: SLVT share %.2f%% before, %.2f%% after, of %d cells" [expr {100 * $share_before}] \
  [expr {100 * $share_after}] $cell_count]
puts [format "vt_recover: worst setup slack at SS %.2f ps before, %.2f ps after" $setup_before $setup_after]
puts [format "vt_recover: worst hold slack at FF %.2f ps before, %.2f ps after" $hold_fast_before $hold_fast_after]
puts [format "vt_recover: worst hold slack at SS %.2f ps before, %.2f ps after" $hold_slow_before $hold_slow_after]
puts [format "vt_recover: leakage at SS %.4f mW before, %.4f mW after" [expr {1e3 * $leakage_before}] \
  [expr {1e3 * $leakage_after}]]

# checks
set faults {}
if {$swapped} {
  set paths [find_timing_paths -through $swapped_pins -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend faults "no timed path passes the swapped cells"
  } else {
    set through [get_property [lindex $paths 0] slack]
    puts [format "vt_recover: worst setup slack at SS through a swapped cell %.2f ps" $through]
    if {$through < $setup_margin} {
      lappend faults [format "a path through a swapped cell has %.2f ps at SS, under %.0f ps, to %s" $through \
        $setup_margin [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
  }
}
foreach {delay scenes margin start label} [list max slow $setup_margin $setup_start "setup at SS" \
                                              min {slow fast} $hold_margin $hold_start hold] {
  set losses [vt_losses $delay $scenes $margin $start]
  if {[llength $losses]} {
    lappend faults "[llength $losses] endpoints lost $label under their floor, such as [lindex $losses 0]"
  }
}
if {$hold_fast_after < 0} { lappend faults [format "hold fails at FF by %.2f ps" [expr {-$hold_fast_after}]] }
if {$share_after > $slvt_limit} { lappend faults [format "SLVT share %.4f is over %.2f" $share_after $slvt_limit] }
foreach fault $faults { puts "vt_recover: FAIL $fault" }
if {[llength $faults]} { error "vt_recover: timing after the swaps breaks the rule" }
