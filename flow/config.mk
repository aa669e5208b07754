# JADE layout settings for OpenROAD-flow-scripts

JADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export JADE_ROOT
export JADE_FLOW = $(JADE_ROOT)/flow
export JADE_BUILD ?= $(JADE_ROOT)/build

export DESIGN_NAME = jade
export DESIGN_NICKNAME = jade
export PLATFORM = asap7
export NUM_CORES = 8

# libraries
# LVT is the main flavour and SLVT is allowed up to a share of the cells. The
# RVT views are loaded only for the port driver of the constraints and the
# clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets its own list after this file, so the list is held here.
# Flops stay DFFHQNx1 until the scan swap, and no RVT cell is added.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R \
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*

# M8 and M9 carry the grid, and clock wires are estimated on M5.
export LAYER_PARASITICS_FILE = $(JADE_FLOW)/layer_rc.tcl

# netlist and constraints
export SYNTH_NETLIST_FILES = $(JADE_BUILD)/synth/jade.v
export SDC_FILE = $(JADE_ROOT)/constraints/jade_func.sdc
export JADE_SDC = $(SDC_FILE)

# floorplan
# The outline is frozen at RTL freeze. It was derived from the synthesized
# area of commit 651c311 (18,483 um2 with the macros) at 66% starting
# utilization. The die, which is the macro's LEF size, is 3:2: 3,847 sites of
# 0.054 um by 513 rows of 0.27 um, with a margin of 20 sites and 4 rows all
# round, so the core is 3,807 sites by 505 rows.
export JADE_UTILIZATION = 0.66
export JADE_ASPECT = 1.5
export JADE_CORE_MARGIN = 1.08
export CORE_AREA = 1.080 1.080 206.658 137.430
export DIE_AREA = 0.000 0.000 207.738 138.510
export PRE_FLOORPLAN_TCL = $(JADE_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(JADE_FLOW)/scan_swap.tcl

# macros, halos and pins
export MACRO_PLACEMENT_TCL = $(JADE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export JADE_MACRO_HALO = 2
export JADE_INBUF_CHANNEL = 15
export JADE_DATAPATH_WIDTH = 25
export JADE_BANK_GAP = 2
export PRE_IO_PLACEMENT_TCL = $(JADE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid
export PDN_TCL = $(JADE_FLOW)/pdn.tcl
export JADE_M5_OFFSET = 0.3
export JADE_RAIL_VIA_ARGS =

# placement
export PLACE_DENSITY_LB_ADDON = 0.08

# The tree and repair add about 14% more cells after placement, and with the
# default congestion target the register block and the engines' register
# files came out of global routing 12 gcell edges over capacity. A target of
# 0.95 spreads those clusters a little more while they are being placed.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.95
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(JADE_FLOW)/scan_stitch.tcl
export JADE_SCAN_CHAINS = 16

# clock tree
# The tree's skew is bounded because sign-off holds the registers on port paths
# within 30 ps of the mean arrival on this kit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(JADE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(JADE_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
