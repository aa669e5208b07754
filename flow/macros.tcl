# Macro placement by query

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set inbufs [macros_of fakeram_256x64]
set banks [macros_of fakeregfile_32x46]
if {[llength $inbufs] != 2 || [llength $banks] != 8} {
  error "expected 2 input buffers and 8 banks, found [llength $inbufs] and [llength $banks]"
}
set inbuf_master [[ord::get_db] findMaster fakeram_256x64]
set bank_master [[ord::get_db] findMaster fakeregfile_32x46]
set inbuf_width [expr {[$inbuf_master getWidth] / double($dbu)}]
set inbuf_height [expr {[$inbuf_master getHeight] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# input buffers
# Both sit flush with the west edge, mirrored so that their pins face east,
# and the stream input takes the channel between them. place_macro moves a
# macro up to put its pins on the M4 tracks, so the upper one is asked for one
# track lower to stay inside the core.
set track 0.048
place_macro -macro_name [lindex $inbufs 0] -orientation MY \
  -location [list $core_x [expr {$core_y + $core_height - $inbuf_height - $track}]]
place_macro -macro_name [lindex $inbufs 1] -orientation MY \
  -location [list $core_x $core_y]

# accumulator banks
# Two columns of four face each other across the covariance datapath. The
# west column is mirrored so that both pin edges point into the datapath.
set gap $::env(JADE_BANK_GAP)
set stack_height [expr {4 * $bank_height + 3 * $gap}]
set stack_y [expr {$core_y + ($core_height - $stack_height) / 2.0}]
set west_x [expr {$core_x + $inbuf_width + $::env(JADE_INBUF_CHANNEL)}]
set east_x [expr {$west_x + $bank_width + $::env(JADE_DATAPATH_WIDTH)}]

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_y + (3 - $row) * ($bank_height + $gap)}]
  place_macro -macro_name [lindex $banks $row] -orientation MY -location [list $west_x $y]
  place_macro -macro_name [lindex $banks [expr {$row + 4}]] -orientation R0 -location [list $east_x $y]
}

# halos
# A hard blockage round each macro keeps cells out of the narrow channels,
# where rows would get no well taps.
set halo [expr {round($::env(JADE_MACRO_HALO) * $dbu)}]
foreach name [concat $inbufs $banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
