# Pins from a list of place_pin commands (JADE_PIN_LIST)
#
# The grade jade_1100 keeps every pin of the released level: each is placed
# where jade's final DEF has it, and the pin placer that follows finds none
# left to place. A pin of the design that the list misses stops the stage.

source $::env(JADE_PIN_LIST)

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] pins not in $::env(JADE_PIN_LIST), such as [lrange $missing 0 4]"
}
puts "pins: [llength [[ord::get_db_block] getBTerms]] pins placed from $::env(JADE_PIN_LIST)"
