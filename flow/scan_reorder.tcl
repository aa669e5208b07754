# Scan chains reordered by clock leaf, once the tree is built

# A shift path has no logic between QN and SI, so a link between flops on two
# different leaves of the tree is a hold miss waiting for a buffer. Each chain
# keeps its flops, its ends and its length, and visits the flops of one leaf
# one after another, so that only the steps between leaves cross the tree.
set block [ord::get_db_block]

proc scan_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Follow a net through buffers and pairs of inverters to the scan flop or the
# port that it feeds, since repair may have restructured the links. The result
# is the next flop (or the port), the input term that the path leaves the net
# by, and the cells on the way.
proc next_in_chain {net} {
  set pending [list [list $net {} {} 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current first buffers inverted
    foreach bterm [$current getBTerms] {
      if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list $bterm [expr {$first eq "" ? $bterm : $first}] $buffers]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set term [expr {$first eq "" ? $iterm : $first}]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $term $buffers]
      }
      if {[llength $buffers] < 8 && [scan_buffer $inst]} {
        set out [output_net $inst]
        set flips [string match INV* [[$inst getMaster] getName]]
        if {$out ne "NULL"} {
          lappend pending [list $out $term [concat $buffers [list $inst]] [expr {$inverted ^ $flips}]]
        }
      }
    }
  }
  return {}
}

set chain_count $::env(JADE_SCAN_CHAINS)
set moved_links 0
set removed_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # trace the chain as stitched
  set flops {}
  set path_buffers {}
  lassign [next_in_chain [$scan_in getNet]] next - buffers
  lappend path_buffers {*}$buffers
  while {$next ne "" && $next ne $scan_out} {
    lappend flops $next
    set qn [[$next findITerm QN] getNet]
    set step [next_in_chain $qn]
    if {![llength $step]} { error "scan chain $chain: no path from [$next getName]" }
    lassign $step next end_term buffers
    lappend path_buffers {*}$buffers
  }
  if {$next ne $scan_out} { error "scan chain $chain does not reach scan_out\[$chain\]" }
  set start_net [[[lindex $flops 0] findITerm SI] getNet]

  # leaves in the order that the chain first meets them
  # The old last flop stays last, since it was chosen not to be a
  # synchroniser's first stage.
  set last [lindex $flops end]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set leaves {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set tail [expr {[dict exists $leaves $last_leaf] ? [dict get $leaves $last_leaf] : {}}]
  dict unset leaves $last_leaf
  set order {}
  dict for {leaf members} $leaves { lappend order {*}$members }
  lappend order {*}$tail $last
  if {[llength $order] != [llength $flops]} { error "scan chain $chain: reorder lost flops" }

  # restitch
  set previous $start_net
  set crossings 0
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
    set previous_leaf $leaf
  }
  if {[string match *dbBTerm* $end_term]} {
    $scan_out disconnect
    $scan_out connect $previous
  } else {
    $end_term connect $previous
  }

  # Buffers that only served the old links drive nothing now.
  set changed 1
  while {$changed} {
    set changed 0
    foreach buffer $path_buffers {
      set out [output_net $buffer]
      set loads 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$out getBTerms]]
      }
      if {$loads} continue
      set path_buffers [lsearch -all -inline -not -exact $path_buffers $buffer]
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed_buffers
      set changed 1
      break
    }
  }
  incr moved_links $crossings
  puts "scan chain $chain: [llength $order] flops on [expr {[dict size $leaves] + 1}] leaves, $crossings steps between leaves"
}
puts "scan reorder: $moved_links steps between leaves in all chains, $removed_buffers buffers removed"
