# Layout settings of the level jade: the base with spare cells
#
# The base is the released block rebuilt with two changes, so it takes the
# settings that it shares with the grade and adds only these. The grade never
# reads this file.

include $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk

# pins
# Every pin stays where release 1.2 put it, so the base fits the SoC's slot.
# The list is the one the grade reads.
export PRE_IO_PLACEMENT_TCL = $(JADE_FLOW)/pins_from_list.tcl
export JADE_PIN_LIST = $(JADE_FLOW)/jade_1100/pins.tcl

# power grid
# The grade's grid: rail via stacks on track at minimum width on M3 and M4,
# and the M5 straps half a pitch over, which left the grade no global-route
# edge over capacity (record 'Overflow at the strap columns').
export JADE_M5_OFFSET = 1.65
export JADE_RAIL_VIA_ARGS = -ongrid {M3 M4} -min_width_layers {M3 M4}

# spare cells
# One group per 20 um square, twice as dense over the engines' sequencers and
# the output unit's frame control, and eight groups over the register block,
# which hold at least twice each cell type that revision 1.1 takes (record
# 'Spare cells and the new base').
export POST_GLOBAL_PLACE_TCL = $(JADE_FLOW)/spares.tcl
export JADE_SPARE_PITCH = 20
export JADE_REGS_SPARE_GROUPS = 8
