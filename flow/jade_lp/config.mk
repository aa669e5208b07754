# Layout settings of the level jade_lp: revision 1.1 with gated memory clocks
#
# jade_lp is laid out from synthesis in jade's die, with jade's pins, macro
# places, grid and spare cells, so it takes the base's settings and changes
# only the clock tree's handling of the memory clock pins, whose gates take
# the place of the memories' clock buffers (design review R24).

include $(dir $(lastword $(MAKEFILE_LIST)))/../jade/config.mk

# clock tree
export PRE_CTS_TCL = $(JADE_FLOW)/cts_gates_pre.tcl
export POST_CTS_TCL = $(JADE_FLOW)/cts_gates_post.tcl
# At about 28 fF of pin and wire, the strongest gate gives the memory pin an
# edge near the leaf buffers' (37 ps at SS from the table, against 268 ps for
# the RTL's x1 gate).
export JADE_MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_L

# placement
# The output unit's register file overflowed global routing on the M5 strap
# columns through it, as the grade's did, and the write-data bus common to
# the two input buffers overflowed one vertical edge at inbuf1's top corner.
# Two sites each side of the file's cells, a soft blockage along the
# buffers' pin edges between them, and a congestion target of 0.90 in place
# of 0.95, which spreads the file's word-gate trees and read selects a little
# further, leave no edge over after repair (record 'jade_lp layout').
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.90
export PRE_GLOBAL_PLACE_TCL = $(JADE_FLOW)/jade_lp/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(JADE_FLOW)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(JADE_FLOW)/padding.tcl
export JADE_PAD_INSTANCES = u_out.u_core.u_regfile*=2
export JADE_SOFT_BLOCKAGES = 17.8 38.0 20.8 100.5
