# Default ECO edits: setup and hold repair on the parasitics that are loaded

# Every net whose pins change is listed in ::jade_eco_nets, so that its old
# wires are removed and it is routed again. Nets are compared by the pins they
# join, before and after, which covers added, resized and removed cells.
proc jade_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set pins_before [jade_net_pins $block]

set setup_margin [expr {[info exists ::env(JADE_ECO_SETUP_MARGIN)] ? $::env(JADE_ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(JADE_ECO_HOLD_MARGIN)] ? $::env(JADE_ECO_HOLD_MARGIN) : 5}]
# Repair runs only where a check fails by the margin, so a clean database
# comes out unchanged.
proc jade_worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return inf }
  return [get_property [lindex $paths 0] slack]
}
if {[jade_worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
} else {
  puts "eco edits: setup meets the margin of $setup_margin ps, not repaired"
}
if {[jade_worst_slack min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  puts "eco edits: hold meets the margin of $hold_margin ps, not repaired"
}

set pins_after [jade_net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend ::jade_eco_nets $name
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::jade_eco_nets [$net getName] }
    }
  }
}
set ::jade_eco_nets [lsort -unique $::jade_eco_nets]
puts "eco edits: $added cells added, $resized resized, [llength $::jade_eco_nets] nets to route again"
