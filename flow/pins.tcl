# Pins by side

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return $found
}

# The stream input enters through the channel between the two input buffers.
set channel_low 0
set channel_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$low > [[$block getCoreArea] yCenter] / double($dbu)} {
    set channel_high [expr {min($channel_high, $low - $::env(JADE_MACRO_HALO))}]
  } else {
    set channel_low [expr {max($channel_low, $high + $::env(JADE_MACRO_HALO))}]
  }
}

set_io_pin_constraint -pin_names [ports_matching {^s_axis_}] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [ports_matching {^m_axis_}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {^(ahb_|irq$)}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)}] \
  -region bottom:*
