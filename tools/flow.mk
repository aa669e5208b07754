# Tool commands of the implementation flow, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
STAGE_TIME_LIMIT := 3h
PYTHON := python3

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
  DESIGN_TOP=jade NUM_ENGINES=$(NUM_ENGINES) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
  timeout $(STAGE_TIME_LIMIT) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout
# The stock flow runs on laypnr, which takes OpenROAD's commands. The two
# synthesis results are marked old so that make never redoes synthesis itself.
# The routed design gets one more repair on extracted wires.
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_OPTIONS := POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/jade/base
FLOW_MAKE = JADE_BUILD=$(abspath $(BUILD)) timeout $(STAGE_TIME_LIMIT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) $(LAYOUT_OPTIONS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Give the stage's netlist and constraints to the flow, and drop every result
# from that stage on, because the flow itself goes by dates alone.
define flow_stage
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/jade.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cd $(FLOW_RESULTS) && rm -f $(2)
	$(FLOW_MAKE) $(1)
endef

# scripts on a saved database
LAYOUT_SCRIPT = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -exit
FLOW_SCRIPT = JADE_BUILD=$(abspath $(BUILD)) timeout $(STAGE_TIME_LIMIT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) $(LAYOUT_OPTIONS) run RUN_SCRIPT=$(abspath $(1))

# pictures
IMAGE_TOOL := openroad
IMAGE_CMD = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
  JADE_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef" \
  timeout 20m $(IMAGE_TOOL) -no_splash -exit
