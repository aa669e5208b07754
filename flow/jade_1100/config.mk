# Layout settings of the 1.1 GHz grade jade_1100
#
# The grade is the level jade with core_clk at 909 ps: the same die, core,
# macros, grid and pins, so it takes jade's settings and changes only what
# the new period asks for.

include $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk

# functional constraints at 909 ps
export SDC_FILE = $(JADE_ROOT)/constraints/jade_1100_func.sdc
export JADE_SDC = $(SDC_FILE)

# Every pin is placed where jade's final DEF has it, so that the grade's
# abstract fits the SoC's slot for the block.
export PRE_IO_PLACEMENT_TCL = $(JADE_FLOW)/pins_from_list.tcl
export JADE_PIN_LIST = $(JADE_FLOW)/jade_1100/pins.tcl

# clock tree
# Each memory's clock buffer is a BUFx12f, which drives a bank's two clock
# pins with a sharp edge and brings them nearer the registers' arrival.
export JADE_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# power grid
# The rails' via stacks to the M5 straps take M4 tracks, and global routing
# ended 11 gcell edges over, all on strap columns through the register files.
# On-track stacks at minimum width on M3 and M4, and the straps moved half a
# pitch so that no column runs through the middle of the output unit's
# register file, leave none (record 'Overflow at the strap columns').
export JADE_M5_OFFSET = 1.65
export JADE_RAIL_VIA_ARGS = -ongrid {M3 M4} -min_width_layers {M3 M4}
