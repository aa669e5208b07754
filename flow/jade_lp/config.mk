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
