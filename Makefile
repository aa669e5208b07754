# JADE block build

NUM_ENGINES ?= 2

# Levels: jade, the base at 1.05 GHz with spare cells; jade_eco1, revision
# 1.1 made in metal alone on jade's routed database; jade_1100, the 1.1 GHz
# grade, laid out from synthesis in the same die and pins; and jade_lp, revision 1.1
# with gated memory clocks, laid out from synthesis in the same die and pins.
# LEVEL selects one, and each builds in a folder of its own. jade and
# jade_1100 build from rtl/. jade_eco1's RTL and testbench are copies with the
# patches in eco/ applied, and jade_lp's have those of lp/ applied after them.
LEVEL ?= jade
LEVELS := jade jade_eco1 jade_1100 jade_lp
ifeq ($(LEVEL),jade)
BUILD := build
DESIGN_FILE := design.json
FUNC_SDC := constraints/jade_func.sdc
FLOW_CONFIG := flow/jade/config.mk
FLOW_CONFIG_FILES := flow/config.mk flow/jade/config.mk
LEVEL_INPUTS := flow/pins_from_list.tcl flow/jade_1100/pins.tcl flow/spares.tcl
else ifeq ($(LEVEL),jade_1100)
BUILD := build/jade_1100
DESIGN_FILE := designs/jade_1100.json
FUNC_SDC := constraints/jade_1100_func.sdc
FLOW_CONFIG := flow/jade_1100/config.mk
FLOW_CONFIG_FILES := flow/config.mk flow/jade_1100/config.mk
LEVEL_INPUTS := flow/pins_from_list.tcl flow/jade_1100/pins.tcl
else ifeq ($(LEVEL),jade_eco1)
BUILD := build/jade_eco1
DESIGN_FILE := designs/jade_eco1.json
FUNC_SDC := constraints/jade_func.sdc
FLOW_CONFIG := flow/jade/config.mk
FLOW_CONFIG_FILES := flow/config.mk flow/jade/config.mk
LEVEL_INPUTS :=
# The equivalence check found no relation between the ECO netlist's registers
# and the RTL's within an hour, because its hints follow the revision 1.1
# synthesis and the ECO netlist follows the base's (record 'Revision 1.1 in
# metal'). It proves the synthesized revision 1.1 netlist against the RTL
# instead, and sign-off's equiv proves the ECO netlist against that netlist.
EQ_NETLIST = $(SYNTH_DIR)/jade.v
else ifeq ($(LEVEL),jade_lp)
BUILD := build/jade_lp
DESIGN_FILE := designs/jade_lp.json
FUNC_SDC := constraints/jade_func.sdc
FLOW_CONFIG := flow/jade_lp/config.mk
FLOW_CONFIG_FILES := flow/config.mk flow/jade/config.mk flow/jade_lp/config.mk
LEVEL_INPUTS := flow/pins_from_list.tcl flow/jade_1100/pins.tcl flow/spares.tcl flow/jade_lp/global_place.tcl \
  flow/padding.tcl flow/channel_blockage.tcl
LEVEL_CTS_INPUTS := flow/cts_gates_pre.tcl flow/cts_gates_post.tcl
LEVEL_ROUTE_HOOK := flow/jade_lp/route_post.tcl
LEVEL_ROUTE_INPUTS := flow/jade_lp/route_post.tcl flow/vt_recover.tcl
else
$(error LEVEL is jade, jade_eco1, jade_1100 or jade_lp, not $(LEVEL))
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_SUFFIX := $(if $(filter jade,$(LEVEL)),,-$(LEVEL))
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps

# The RTL file list is design.json's "files", or every rtl/*.sv until it exists.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

include tools/flow.mk
# A level's own routing hook sources the repair on extracted wires first.
ifneq ($(LEVEL_ROUTE_HOOK),)
LAYOUT_OPTIONS := POST_DETAIL_ROUTE_TCL=$(abspath $(LEVEL_ROUTE_HOOK))
endif
include tools/checks.mk
include tools/equivalence.mk
include tools/views.mk

.PHONY: all synth floorplan place cts route final check-floorplan check-final-floorplan report-timing check-negative eco layout-picture clean FORCE
all: place

# Each stage keeps a hash of its inputs, and the stamp file changes only when
# the hash does, so a stage reruns on new content and not on new dates.
define content_stamp
$(STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $(STAMPS)
	@{ echo "$(3)"; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
FLOORPLAN_INPUTS := $(SYNTH_DIR)/jade.v $(FUNC_SDC) $(FLOW_CONFIG_FILES) tools/flow.mk flow/layer_rc.tcl \
  flow/dont_use.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/pins.tcl flow/scan_stitch.tcl $(LEVEL_INPUTS)
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl $(LEVEL_CTS_INPUTS)
ROUTE_INPUTS := tools/route_repair.tcl $(LEVEL_ROUTE_INPUTS)

# revision 1.1 sources
# The ECO level builds from copies of the RTL, the testbenches and their data,
# with every patch in eco/ applied in order.
ECO_SOURCES := build/jade_eco1/src
ECO_PATCHES := eco/jade_regs.patch eco/jade_tb.patch eco/tb_regs.patch
ECO_COPIED := rtl sim tb tests/bench tests/cases tests/regs tools/simulate
ECO_SOURCES_DONE := $(if $(filter jade_eco1,$(LEVEL)),$(ECO_SOURCES)/applied)
$(eval $(call content_stamp,eco_sources,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(STAMPS)/eco_sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# the low-power level's sources: revision 1.1's copies with the power patches
# of lp/ applied after eco/'s, in the order of their names
LP_SOURCES := build/jade_lp/src
LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))
LP_COPIED := $(ECO_COPIED) tests/cov
LP_SOURCES_DONE := $(if $(filter jade_lp,$(LEVEL)),$(LP_SOURCES)/applied)
$(eval $(call content_stamp,lp_sources,$(LP_PATCHES) $(shell find $(LP_COPIED) -type f 2>/dev/null | sort),))

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/applied

$(LP_SOURCES)/applied: $(STAMPS)/lp_sources.sum
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r --parents $(wildcard $(LP_COPIED)) $(LP_SOURCES)
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; done
	touch $@

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(NUM_ENGINES) $(RTL_FILES),$(ECO_SOURCES_DONE) $(LP_SOURCES_DONE)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),,$(SYNTH_DIR)/jade.v))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),))

# synthesis
synth: $(SYNTH_DIR)/jade.v

$(SYNTH_DIR)/jade.v: $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|worst slack" $(SYNTH_DIR)/synth.log

# floorplan, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(call flow_stage,floorplan,1_synth.* 2_* 3_* 4_* 5_* 6_*)
	touch $@

# placement, with the scan chains stitched after the first global placement
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(call flow_stage,place,3_* 4_* 5_* 6_*)
	JADE_DB=$(FLOW_RESULTS)/3_place.odb JADE_DEF=$(abspath $(BUILD)/flow/jade_placed.def) \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl
	JADE_STAGE=3_place $(call FLOW_SCRIPT,flow/report_timing.tcl) > $(BUILD)/flow/3_place_timing.rpt
	JADE_DEF=$(abspath $(BUILD)/flow/jade_placed.def) JADE_IMAGE=$(abspath $(BUILD)/flow/jade_placed.png) \
	  $(IMAGE_CMD) flow/layout_image.tcl
	touch $@

ifneq ($(LEVEL),jade_eco1)
check-floorplan: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/jade_placed.def flow/config.mk --netlist $(SYNTH_DIR)/jade.v
else
# The ECO level places nothing of its own, so its final layout is checked.
check-floorplan: check-final-floorplan
endif

# the same rules on the final layout, with its utilization and SLVT share
check-final-floorplan: $(STAMPS)/final.done
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/flow/jade_final.def flow/config.mk --stage final

# clock tree
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(call flow_stage,cts,4_* 5_* 6_*)
	JADE_STAGE=4_cts $(call FLOW_SCRIPT,flow/report_timing.tcl) > $(BUILD)/flow/4_cts_timing.rpt
	touch $@

# global and detailed routing
route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	$(call flow_stage,route,5_* 6_*)
	JADE_DB=$(FLOW_RESULTS)/5_route.odb JADE_DEF=$(abspath $(BUILD)/flow/jade_routed.def) \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl
	JADE_STAGE=5_route $(call FLOW_SCRIPT,flow/report_timing.tcl) > $(BUILD)/flow/5_route_timing.rpt
	touch $@

# fill, final report and GDS
final: $(STAMPS)/final.done

ifneq ($(LEVEL),jade_eco1)
$(STAMPS)/final.done: $(STAMPS)/route.done
	$(call flow_stage,finish,6_*)
	JADE_DB=$(FLOW_RESULTS)/6_final.odb JADE_DEF=$(abspath $(BUILD)/flow/jade_final.def) \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/flow/jade.gds
	touch $@
else
# The ECO level starts from the base's final database, so the base is built
# first. The ECO script writes the database that the flow's final report and
# GDS steps take, and the stage reruns when the base or the script changes.
ECO_BASE := build/flow/results/asap7/jade/base
ECO_BASE_DEF := build/flow/jade_final.def
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory LEVEL=jade final

ECO_SCRIPTS := flow/eco1.tcl flow/eco1_route.tcl flow/eco1_wires.tcl flow/eco_wires.tcl scripts/eco_nets_check.py
$(eval $(call content_stamp,eco,$(ECO_SCRIPTS) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc,,eco-base))

# Three sessions (record 'Revision 1.1 in metal'): the edits, which write the
# patched database and DEF; a scratch session from that DEF, which routes the
# changed nets alone with every other net held; and the session that puts
# their wires into the patched database. The final DEF must then keep every
# other net's wiring as the base has it, and give each changed net the wiring
# that the scratch session routed.
ECO_WORK := $(BUILD)/flow/eco1
ECO_FILES = JADE_ECO_CHANGED=$(abspath $(ECO_WORK)/changed.txt) JADE_ECO_DEF=$(abspath $(ECO_WORK)/patched.def) \
  JADE_ECO_WIRES=$(abspath $(ECO_WORK)/wires.txt) JADE_ECO_ROUTED_DEF=$(abspath $(ECO_WORK)/routed.def) \
  JADE_ECO_DRC=$(abspath $(ECO_WORK)/route_drc.rpt)
$(STAMPS)/final.done: $(STAMPS)/eco.sum $(SYNTH_DIR)/jade.v
	mkdir -p $(FLOW_RESULTS) $(BUILD)/flow
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)
	cd $(FLOW_RESULTS) && rm -f 6_* eco_base.* eco1_*
	cp $(ECO_BASE)/6_final.odb $(FLOW_RESULTS)/eco_base.odb
	cp $(ECO_BASE)/6_final.sdc $(FLOW_RESULTS)/eco_base.sdc
	cp $(SYNTH_DIR)/jade.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ECO_FILES) $(call FLOW_SCRIPT,flow/eco1.tcl) > $(BUILD)/flow/eco1.log 2>&1 || { tail -20 $(BUILD)/flow/eco1.log; exit 1; }
	grep -E "^eco: [0-9]" $(BUILD)/flow/eco1.log
	$(ECO_FILES) $(call FLOW_SCRIPT,flow/eco1_route.tcl) > $(BUILD)/flow/eco1_route.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/eco1_route.log; exit 1; }
	grep -E "^eco route:|DRT-0198|Number of violations" $(BUILD)/flow/eco1_route.log | tail -4
	$(ECO_FILES) $(call FLOW_SCRIPT,flow/eco1_wires.tcl) > $(BUILD)/flow/eco1_wires.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/eco1_wires.log; exit 1; }
	grep -E "^eco wires:" $(BUILD)/flow/eco1_wires.log
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report do-gds
	JADE_DB=$(FLOW_RESULTS)/6_final.odb JADE_DEF=$(abspath $(BUILD)/flow/jade_final.def) \
	  $(LAYOUT_SCRIPT) flow/write_def.tcl
	$(PYTHON) scripts/eco_nets_check.py --base $(ECO_BASE_DEF) --routed $(ECO_WORK)/routed.def \
	  --changed $(ECO_WORK)/changed.txt $(BUILD)/flow/jade_final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/flow/jade.gds
	touch $@
endif

# ECO round on the routed database, into 7_eco.odb. ECO_EDITS names the edits
# (by default setup and hold repair); ECO_SPEF_DIR may give sign-off's
# parasitics folder, whose SS.spef and FF.spef then replace extraction.
ECO_EDITS ?= flow/eco_edits.tcl
ECO_SPEF = $(if $(ECO_SPEF_DIR),JADE_SPEF_slow=$(abspath $(ECO_SPEF_DIR))/SS.spef JADE_SPEF_fast=$(abspath $(ECO_SPEF_DIR))/FF.spef)
eco: $(STAMPS)/route.done
	JADE_ECO_EDITS=$(abspath $(ECO_EDITS)) $(ECO_SPEF) $(call FLOW_SCRIPT,flow/eco.tcl) > $(BUILD)/flow/7_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/7_eco.log; exit 1; }
	grep -E "eco edits|worst slack|DRT-0198|Number of violations|ERROR" $(BUILD)/flow/7_eco.log

# timing of one saved stage, such as REPORT_STAGE=4_cts, with the read ports
REPORT_STAGE ?= 5_route
report-timing:
	JADE_STAGE=$(REPORT_STAGE) $(call FLOW_SCRIPT,flow/report_timing.tcl)

# setup at SS and hold at FF of the memory paths and the memory clock gates'
# enables at one saved stage
.PHONY: report-memory-paths
report-memory-paths:
	JADE_STAGE=$(REPORT_STAGE) $(call FLOW_SCRIPT,flow/memory_paths.tcl) > $(BUILD)/flow/memory_paths_$(REPORT_STAGE).log 2>&1 \
	  || { tail -5 $(BUILD)/flow/memory_paths_$(REPORT_STAGE).log; exit 1; }
	grep -E "^memory paths|setup SS" $(BUILD)/flow/memory_paths_$(REPORT_STAGE).log

# cells and area added from synthesis to each saved stage, by class
.PHONY: report-cell-growth
GROWTH_NETLIST ?= $(SYNTH_DIR)/jade.v
GROWTH_RESULTS ?= $(FLOW_RESULTS)
report-cell-growth:
	JADE_NETLIST=$(abspath $(GROWTH_NETLIST)) JADE_RESULTS=$(abspath $(GROWTH_RESULTS)) \
	  $(call FLOW_SCRIPT,scripts/cell_growth.tcl)

# each own check above, run on a bad input made from the build, must fail
check-negative: $(STAMPS)/final.done views
	bash tests/checks/negative.sh

# the committed picture of the final layout, about 800 pixels across
layout-picture: $(STAMPS)/final.done
	JADE_DEF=$(abspath $(BUILD)/flow/jade_final.def) JADE_IMAGE=$(abspath doc/layout$(LEVEL_SUFFIX).png) JADE_IMAGE_RESOLUTION=0.26 \
	  $(IMAGE_CMD) flow/layout_image.tcl

# the committed placement picture, each unit's cells in its own colour
.PHONY: placement-picture
PLACEMENT_DEF ?= $(BUILD)/flow/jade_final.def
PLACEMENT_PICTURE ?= doc/placement$(LEVEL_SUFFIX).png
PLACEMENT_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
placement-picture: $(STAMPS)/final.done
	$(PYTHON) scripts/placement_picture.py $(PLACEMENT_DEF) $(PLACEMENT_PICTURE) $(addprefix --lef ,$(PLACEMENT_LEFS))

# the committed picture of the spare groups, with the cells a change has taken
.PHONY: spare-picture
SPARE_PICTURE ?= doc/spares$(LEVEL_SUFFIX).png
spare-picture: $(STAMPS)/final.done
	$(PYTHON) scripts/placement_picture.py $(PLACEMENT_DEF) $(SPARE_PICTURE) $(addprefix --lef ,$(PLACEMENT_LEFS)) --spares

# tests: model self-tests, unit benches and every run of the block testbench
test:
	bash tests/run_all.sh

# sign-off of a clean build to GDS, with our own gate-level and clock checks,
# for every level in turn (SIGNOFF_LEVELS picks some). The grade's frozen
# pins are held to jade's final DEF, so jade's layout is built first. Each
# own check was seen to fail on a bad input made from jade's build
# (check-negative), and runs unchanged on the grade. SIGNOFF_FLAGS may add
# --release.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= $(LEVELS)
LEVEL_CHECKS_jade := check-negative spare-inventory
LEVEL_CHECKS_jade_eco1 := spare-inventory
LEVEL_CHECKS_jade_1100 := released-layout
LEVEL_CHECKS_jade_lp := released-layouts vt-footprints
.PHONY: signoff signoff-level released-layout
signoff:
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level && $(MAKE) --no-print-directory LEVEL=$$level free-stages || exit 1; \
	done

# Once a level is signed off, the flow's step databases go, since no later
# stage or level reads them. Each stage's own result stays: the ECO reads
# jade's final database, and the own checks read the placed, clock-tree,
# routed and final ones.
FREED_DATABASES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
  5_3_fillcell 6_1_fill 7_eco eco_base
.PHONY: free-stages
free-stages:
	rm -f $(foreach stage,$(FREED_DATABASES),$(FLOW_RESULTS)/$(stage).odb)
	du -sh $(BUILD) | sed 's/^/build folder after freeing: /'

signoff-level: final check-floorplan check-final-floorplan check-scan check-xprop check-clocks equivalence views check-views \
  formal $(LEVEL_CHECKS_$(LEVEL))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The grade's final DEF must still be the one that release 1.5 signed off,
# and its frozen pins are held to jade's final DEF.
RELEASED_GRADE_DEF_SHA256 := 501bd9a1ebdb7dd160d276ccdb84d2b2a3587690df840227d2a145931033b3be
released-layout:
	echo "$(RELEASED_GRADE_DEF_SHA256)  $(BUILD)/flow/jade_final.def" | sha256sum --check
	$(MAKE) --no-print-directory LEVEL=jade final

# Each level's final DEF must still be the one that release 1.5 signed off.
RELEASED_DEF_SHA256_jade := 40d9687045fd11f7af71b0771a54dd5109e35acdab0fcf77d20a4b43b68452d9
RELEASED_DEF_SHA256_jade_eco1 := a727f9e1a8181061efe48af0439b3386908aa90227f36723288e207fedeb4bba
RELEASED_DEF_SHA256_jade_1100 := $(RELEASED_GRADE_DEF_SHA256)
RELEASED_DEF_SHA256_jade_lp := c11f1e2224424da921e9f077bcb3ab6c07c49fcd47fc14b02f286a43828bb80f
.PHONY: released-layouts
released-layouts:
	$(MAKE) --no-print-directory LEVEL=jade final
	$(MAKE) --no-print-directory LEVEL=jade_eco1 final
	$(MAKE) --no-print-directory LEVEL=jade_1100 final
	$(MAKE) --no-print-directory LEVEL=jade_lp final
	echo "$(RELEASED_DEF_SHA256_jade)  build/flow/jade_final.def" | sha256sum --check
	echo "$(RELEASED_DEF_SHA256_jade_eco1)  build/jade_eco1/flow/jade_final.def" | sha256sum --check
	echo "$(RELEASED_DEF_SHA256_jade_1100)  build/jade_1100/flow/jade_final.def" | sha256sum --check
	echo "$(RELEASED_DEF_SHA256_jade_lp)  build/jade_lp/flow/jade_final.def" | sha256sum --check

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/jade_placed.def --out $(BUILD)/signoff-early

# jade_lp swaps SLVT cells to LVT on the routed database, which keeps every
# wire only if each pair of masters has one footprint
VT_LEFS := --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lvt $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --slvt $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: vt-footprints
vt-footprints:
	$(PYTHON) scripts/vt_footprints.py $(VT_LEFS)

# worst setup at SS and hold at FF of the memory paths, from a sign-off run
.PHONY: memory-path-slack
memory-path-slack:
	$(PYTHON) scripts/memory_path_slack.py $(POWER_RUN)

# spare cells by group and type, held to the base's places and masters
.PHONY: spare-inventory
SPARE_INVENTORY := runs/spare-inventory$(LEVEL_SUFFIX).csv
spare-inventory: $(STAMPS)/final.done
	$(PYTHON) scripts/spare_inventory.py $(BUILD)/flow/jade_final.def --base build/flow/jade_final.def --csv $(SPARE_INVENTORY)

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow $(STAMPS)

# equivalence and views read the final database, so they follow it. Each view
# names the final stage too, so that a layout that changed is built before the
# views are written from it.
equivalence views check-views $(VIEWS): $(STAMPS)/final.done

# power of a sign-off run by unit, written to runs/
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_BREAKDOWN := runs/power-breakdown$(LEVEL_SUFFIX).rst
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) > $(POWER_BREAKDOWN).new
	mv $(POWER_BREAKDOWN).new $(POWER_BREAKDOWN)

# jade_lp's page adds each memory's clock duty and the plan's prediction,
# which it computes again from revision 1.1's run eco-held2
POWER_RUN_NAME ?= lp-whole4
POWER_BEFORE ?= build/eco-held2
POWER_BEFORE_NAME ?= eco-held2
.PHONY: power-breakdown-lp
power-breakdown-lp:
	$(PYTHON) scripts/power_lp.py $(POWER_RUN) --name $(POWER_RUN_NAME) --before $(POWER_BEFORE) --before-name $(POWER_BEFORE_NAME) \
	  > runs/power-breakdown-jade_lp.rst.new
	mv runs/power-breakdown-jade_lp.rst.new runs/power-breakdown-jade_lp.rst

# equivalence proofs of surviving mutants
.PHONY: formal
formal:
	bash tests/formal/run.sh

# flat timing of the SoC's four copies at a small top, against the block alone
FLAT_OUT ?= $(BUILD)/flat-top
FLAT_INPUTS = FLAT_NETLIST=$(VIEWS_DIR)/jade.v FLAT_SPEF_ss=$(VIEWS_DIR)/jade_ss.spef FLAT_SPEF_ff=$(VIEWS_DIR)/jade_ff.spef \
  FLAT_LIBS_ss="$(call views_corner_libs,SS)" FLAT_LIBS_ff="$(call views_corner_libs,FF)" \
  FLAT_SDC_func=$(FUNC_SDC) FLAT_SDC_shift=$(SHIFT_SDC)
.PHONY: flat-top flat-top-negative
flat-top: $(VIEWS)
	$(FLAT_INPUTS) FLAT_OUT=$(FLAT_OUT) bash scripts/flat_top/run.sh

# copy 2's parasitics read under copy 1's path must fail the annotation check
flat-top-negative: $(VIEWS)
	! $(FLAT_INPUTS) FLAT_OUT=$(FLAT_OUT)-negative FLAT_CORNERS=ff FLAT_MODES=func \
	  FLAT_SPEF_PATHS="u_jade0 u_jade1 u_jade1 u_jade3" bash scripts/flat_top/run.sh > $(BUILD)/flat-top-negative.log 2>&1
	grep -m1 "FAIL annotation" $(BUILD)/flat-top-negative.log
