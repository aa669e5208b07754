# Spare cell groups, placed after global placement

# Every group has the same mix, placed side by side in one row and held FIRM,
# so that the placer legalises the logic round them and a later metal change
# finds each group where this script put it. Inputs are tied within the group
# and outputs are left open.
# The flow sources this file inside a procedure, so the variables that the
# procedures below read are global.
global block dbu taken blockages site_width group_width chain_flops fabric
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set mix {
  inv_a INVx2_ASAP7_75t_L
  inv_b INVx2_ASAP7_75t_L
  inv_c INVx4_ASAP7_75t_L
  buf_a BUFx2_ASAP7_75t_L
  buf_b BUFx4_ASAP7_75t_L
  nand_a NAND2x1_ASAP7_75t_L
  nand_b NAND2x1_ASAP7_75t_L
  nor_a NOR2x1_ASAP7_75t_L
  nor_b NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L
  oai OAI22x1_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L
  flop_a SDFHx1_ASAP7_75t_L
  flop_b SDFHx1_ASAP7_75t_L
  tie_lo TIELOx1_ASAP7_75t_L
  tie_hi TIEHIx1_ASAP7_75t_L
}
set group_width 0
dict for {kind master_name} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  incr group_width [$master getWidth]
}

proc um {value} { expr {round($value * $::dbu)} }

# boxes of the units that get denser spares
# A unit's box is the middle 80% of its flops in x and in y, which leaves out
# the few flops that the placer pulls towards far pins.
proc unit_box {patterns {domain any}} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {$domain eq "fabric" && ![dict exists $::fabric $name]} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 10} { error "spares: only [llength $xs] flops match $patterns" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set fabric {}
foreach cell [all_registers -clock fabric_clk -cells] {
  dict set fabric [[sta::sta_to_db_inst $cell] getName] 1
}
set dense_boxes {}
foreach engine {0 1} {
  lappend dense_boxes [unit_box [list "engines*${engine}*.u_sequencer.*"]]
}
lappend dense_boxes [unit_box {u_out.u_frame.*}]
set regs_box [unit_box {u_regs.*} fabric]

# group sites
# A regular grid over the core, with a second grid offset by half a pitch
# inside the dense boxes. The register block gets its own count of groups,
# spread over its box, because its pool is sized from revision 1.1.
set pitch [um $::env(JADE_SPARE_PITCH)]
set core [$block getCoreArea]
set targets {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![inside $x $y $regs_box]} { lappend targets [list $x $y core] }
    set dense_x [expr {$x + $pitch / 2}]
    set dense_y [expr {$y + $pitch / 2}]
    foreach box $dense_boxes {
      if {[inside $dense_x $dense_y $box] && ![inside $dense_x $dense_y $regs_box]} {
        lappend targets [list $dense_x $dense_y core]
        break
      }
    }
  }
}
set regs_groups $::env(JADE_REGS_SPARE_GROUPS)
lassign $regs_box rx0 ry0 rx1 ry1
set columns 2
set rows_of_groups [expr {($regs_groups + $columns - 1) / $columns}]
for {set index 0} {$index < $regs_groups} {incr index} {
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  set x [expr {$rx0 + ($rx1 - $rx0) * (2 * $column + 1) / (2 * $columns)}]
  set y [expr {$ry0 + ($ry1 - $ry0) * (2 * $row + 1) / (2 * $rows_of_groups)}]
  lappend targets [list $x $y regs]
}

# free spans
# Each row keeps the x ranges taken by fixed cells (taps, earlier groups) and
# by blockages, and a group goes into the nearest row span that is free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {row_y x0 x1 row_box} {
  if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} { return 0 }
  if {[dict exists $::taken $row_y]} {
    foreach span [dict get $::taken $row_y] {
      lassign $span a b
      if {$x0 < $b && $x1 > $a} { return 0 }
    }
  }
  set row_top [expr {$row_y + [$row_box dy]}]
  foreach box $::blockages {
    lassign $box a y0 b y1
    if {$x0 < $b && $x1 > $a && $row_y < $y1 && $row_top > $y0} { return 0 }
  }
  return 1
}

proc find_span {x y} {
  set best {}
  set best_cost 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > [um 6]} continue
    set origin [$box xMin]
    set start [expr {$origin + (($x - $::group_width / 2 - $origin) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $::site_width}]
        set x1 [expr {$x0 + $::group_width}]
        if {![span_free [$box yMin] $x0 $x1 $box]} continue
        set cost [expr {abs($x0 + $::group_width / 2 - $x) + 2 * $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x0]
        }
        break
      }
      if {[llength $best] && $step * $::site_width > $best_cost} break
    }
  }
  return $best
}

# clocks and chains
# A spare flop takes the ungated root of its domain's clock and joins the
# scan chain of the nearest flop of that domain, right after it, on that
# flop's scan enable net.
set clock_nets [dict create \
  core [[$block findBTerm core_clk] getNet] \
  regs [[$block findBTerm fabric_clk] getNet]]
set chain_flops {core {} regs {}}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  set domain [expr {[dict exists $fabric [$inst getName]] ? "regs" : "core"}]
  dict lappend chain_flops $domain $inst
}

# A link that reaches the next SI through buffers or inverter pairs is passed
# over, so that the splice moves every load of the link.
proc direct_link {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
  }
  return 0
}

proc splice_after {spare domain} {
  set box [$spare getBBox]
  set best ""
  set best_distance 1e18
  foreach flop [dict get $::chain_flops $domain] {
    if {![direct_link $flop]} continue
    set other [$flop getBBox]
    set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  set link [[$best findITerm QN] getNet]
  set new_link [odb::dbNet_create $::block "[$spare getName]_scan"]
  foreach iterm [$link getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $new_link
    }
  }
  foreach bterm [$link getBTerms] {
    $bterm disconnect
    $bterm connect $new_link
  }
  [$spare findITerm SI] connect $link
  [$spare findITerm QN] connect $new_link
  [$spare findITerm SE] connect [[$best findITerm SE] getNet]
  dict lappend ::chain_flops $domain $spare
}

# groups
set counts {}
set index 0
foreach target $targets {
  lassign $target x y domain
  set place [find_span $x $y]
  if {![llength $place]} {
    puts "spares: no free span near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    continue
  }
  lassign $place row x0
  set row_box [$row getBBox]
  set group [format "spare_%s%03d" [expr {$domain eq "regs" ? "regs" : "g"}] $index]
  incr index

  set cells {}
  set left $x0
  dict for {kind master_name} $mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${group}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
    incr left [$master getWidth]
  }
  dict lappend taken [$row_box yMin] [list $x0 $left]

  # The tie nets are named apart from the tie cells, because a netlist reader
  # refuses a cell and a wire of one name.
  set tie_lo [odb::dbNet_create $block "${group}_low"]
  set tie_hi [odb::dbNet_create $block "${group}_high"]
  [[dict get $cells tie_lo] findITerm L] connect $tie_lo
  [[dict get $cells tie_hi] findITerm H] connect $tie_hi
  dict for {kind inst} $cells {
    if {[string match tie_* $kind]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match flop_* $kind]} {
        if {$pin eq "D"} { $iterm connect $tie_lo }
        if {$pin eq "CLK"} { $iterm connect [dict get $clock_nets $domain] }
        continue
      }
      # NAND-type inputs go high and the rest low, so no tie drives too many pins.
      if {[regexp {^(nand|aoi|xor)} $kind]} {
        $iterm connect $tie_hi
      } else {
        $iterm connect $tie_lo
      }
    }
    if {[string match flop_* $kind]} {
      splice_after $inst $domain
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $tie_lo $tie_hi] { $net setDoNotTouch 1 }
  dict incr counts $domain
}
global_connect

set cell_count [expr {$index * [dict size $mix]}]
puts "spares: [dict get $counts core] groups on the grid and [dict get $counts regs] over the register block, [expr {[dict size $mix]}] cells each"
puts "spares: register block box [lmap value $regs_box {format %.1f [expr {$value / double($dbu)}]}] um"
foreach box $dense_boxes {
  puts "spares: dense box [lmap value $box {format %.1f [expr {$value / double($dbu)}]}] um"
}
