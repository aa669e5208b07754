# Hand-off views of the final layout, included by the top Makefile

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_TIME_LIMIT := 20m
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(BUILD)/flow/jade_final.def
FINAL_GDS := $(BUILD)/flow/jade.gds
SHIFT_SDC := constraints/jade_shift.sdc
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# libraries of each corner
# The cells come in the three Vt flavours of the layout. The memories have a
# typical view only, which every corner reads.
VIEWS_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEWS_MACRO_LIBS := $(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeregfile_32x46.lib
VIEWS_CELL_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
views_corner_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,$(VIEWS_CELL_GROUPS), \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) $(VIEWS_MACRO_LIBS)
VIEWS_CORNERS := ss ff tt
VIEWS_KIT_CORNER_ss := SS
VIEWS_KIT_CORNER_ff := FF
VIEWS_KIT_CORNER_tt := TT
VIEWS_CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
VIEWS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(VIEWS_CELL_LEFS) $(VIEWS_MACRO_LEFS)

# The layout tool writes the abstract and the netlist. Extraction, timing
# models and constraints run in OpenROAD, whose extraction and timer are the
# sign-off command's: the layout tool's own gave -3.8 ps of setup slack at SS
# where sign-off gives +21.6 ps on the same layout (tools/logs/views-extraction.txt).
VIEWS_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) JADE_DB=$(abspath $(FINAL_DB)) JADE_RCX_RULES=$(RCX_RULES) \
  timeout $(VIEWS_TIME_LIMIT) $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit $(abspath flow/views.tcl)
VIEWS_STA = timeout $(VIEWS_TIME_LIMIT) sta -no_splash -exit
VIEWS_OPENROAD = timeout $(VIEWS_TIME_LIMIT) openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ODB := $(VIEWS_WORK)/final.odb
VIEWS_SPEF := $(VIEWS_WORK)/jade.spef
VIEWS_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) JADE_DB=$(abspath $(VIEWS_ODB)) JADE_SPEF=$(abspath $(VIEWS_SPEF)) \
  $(VIEWS_OPENROAD) $(abspath flow/views_timing.tcl)

VIEWS := $(addprefix $(VIEWS_DIR)/,jade.gds jade.lef jade.v jade_func.sdc jade_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),jade_$(corner).lib jade_$(corner).spef))

.PHONY: views check-views
views: check-views

$(VIEWS_WORK)/.dir:
	mkdir -p $(VIEWS_WORK)
	touch $@

# layout
$(VIEWS_DIR)/jade.gds: $(FINAL_GDS) | $(VIEWS_WORK)/.dir
	cp $< $@

# Models are written without the input driving cell. The layout tool counts
# the clock port's driver into every arc, which makes hold at the top look
# about 25 ps better than it is.
$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC) | $(VIEWS_WORK)/.dir
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# abstract and netlist
$(VIEWS_DIR)/jade.lef $(VIEWS_DIR)/jade.v &: $(FINAL_DB) flow/views.tcl | $(VIEWS_WORK)/.dir
	JADE_LEF=$(abspath $(VIEWS_DIR)/jade.lef) JADE_NETLIST=$(abspath $(VIEWS_DIR)/jade.v) \
	  $(VIEWS_SESSION) > $(VIEWS_WORK)/session_layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/session_layout.log; exit 1; }
	grep -E "WARNING|ERROR" $(VIEWS_WORK)/session_layout.log || true

# parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
$(VIEWS_SPEF) $(VIEWS_ODB) &: $(FINAL_DEF) flow/views_extract.tcl | $(VIEWS_WORK)/.dir
	JADE_LEFS="$(VIEWS_LEFS)" JADE_DEF=$(abspath $(FINAL_DEF)) PLATFORM_DIR=$(PLATFORM_DIR) JADE_RCX_RULES=$(RCX_RULES) \
	  JADE_SPEF=$(abspath $(VIEWS_SPEF)) JADE_DB_OUT=$(abspath $(VIEWS_ODB)) \
	  $(VIEWS_OPENROAD) $(abspath flow/views_extract.tcl) > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	grep -E "^cut|WARNING|ERROR" $(VIEWS_WORK)/extract.log
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jade_$(corner).spef): $(VIEWS_SPEF)
	cp $< $@

# timing models, one session a corner
define views_corner
$(VIEWS_DIR)/jade_$(1).lib: $(VIEWS_SPEF) $(VIEWS_ODB) $(VIEWS_WORK)/model_func.sdc flow/views_timing.tcl
	JADE_CORNER=$(1) JADE_LIBS="$(call views_corner_libs,$(VIEWS_KIT_CORNER_$(1)))" \
	  JADE_SDC=$(abspath $(VIEWS_WORK)/model_func.sdc) JADE_LIB=$(abspath $$@) \
	  $(VIEWS_TIMING) > $(VIEWS_WORK)/session_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/session_$(1).log; exit 1; }
	grep -E "Warning|Error" $(VIEWS_WORK)/session_$(1).log || true
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Each mode's constraints are written out as the timer reads them at the slow
# corner, so the port budgets name their reference register and the file
# needs none of the sign-off procedures.
define views_mode
$(VIEWS_DIR)/jade_$(1).sdc: $(2) $(VIEWS_SPEF) $(VIEWS_ODB) flow/views_timing.tcl
	JADE_CORNER=ss JADE_LIBS="$(call views_corner_libs,SS)" JADE_SDC=$(abspath $(2)) JADE_SDC_OUT=$$(abspath $$@) \
	  $(VIEWS_TIMING) > $(VIEWS_WORK)/session_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/session_$(1).log; exit 1; }
	grep -E "Warning|Error" $(VIEWS_WORK)/session_$(1).log || true
endef
$(eval $(call views_mode,func,$(FUNC_SDC)))
$(eval $(call views_mode,shift,$(SHIFT_SDC)))

# Parasitics as release 1.0 delivered them, extracted by the layout tool with
# no cut resistance, one session a corner. Only the negative case of the
# views' slack check reads them.
VIEWS_RELEASE_1_0 := $(VIEWS_WORK)/release-1.0
define views_release_1_0
$(VIEWS_RELEASE_1_0)/jade_$(1).spef: $(FINAL_DB) flow/views.tcl | $(VIEWS_WORK)/.dir
	mkdir -p $(VIEWS_RELEASE_1_0)
	JADE_LIBS="$(call views_corner_libs,$(VIEWS_KIT_CORNER_$(1)))" JADE_SPEF=$(abspath $$@) \
	  $(VIEWS_SESSION) > $(VIEWS_RELEASE_1_0)/session_$(1).log 2>&1 || { tail -20 $(VIEWS_RELEASE_1_0)/session_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_release_1_0,$(corner))))
.PHONY: views-release-1.0
views-release-1.0: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RELEASE_1_0)/jade_$(corner).spef)

# checks
# Every view is read back by an open tool and held to the layout and the port
# plan. VIEWS_CHECK_* name the inputs, so that a check can be tried on another
# file, and VIEWS_CHECK_DIR keeps such a trial's logs apart.
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/jade.v
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/jade.lef
VIEWS_CHECK_GDS ?= $(VIEWS_DIR)/jade.gds
VIEWS_CHECK_SLOW ?= $(VIEWS_DIR)/jade_ss.lib
VIEWS_CHECK_FAST ?= $(VIEWS_DIR)/jade_ff.lib
VIEWS_CHECK_TYPICAL ?= $(VIEWS_DIR)/jade_tt.lib
VIEWS_CHECK_SPEF ?= $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jade_$(corner).spef)
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)/jade_func.sdc $(VIEWS_DIR)/jade_shift.sdc
VIEWS_CHECK_DIR ?= $(VIEWS_WORK)/check
VIEWS_CHECK_FIGURES ?= runs/signoff-slack$(LEVEL_SUFFIX).csv
VIEWS_CHECK_OPENROAD = timeout $(VIEWS_TIME_LIMIT) openroad -no_splash -threads 2 -exit
VIEWS_MODE_SDC_func := $(FUNC_SDC)
VIEWS_MODE_SDC_shift := $(SHIFT_SDC)

VIEWS_CHECK_MODELS = $(abspath $(VIEWS_CHECK_SLOW) $(VIEWS_CHECK_FAST) $(VIEWS_CHECK_TYPICAL))
views_failed = { echo "check-views FAILED at the $(1), logs in $(VIEWS_CHECK_DIR)"; exit 1; }

check-views: SHELL := /bin/bash
check-views: .SHELLFLAGS := -o pipefail -c
check-views: $(VIEWS)
	@mkdir -p $(VIEWS_CHECK_DIR) && date +%s > $(VIEWS_CHECK_DIR)/start

# LEF against the final die and the pin plan, netlist cells, arcs of every port
	@$(PYTHON) scripts/check_views.py --netlist $(VIEWS_CHECK_NETLIST) --lef $(VIEWS_CHECK_LEF) \
	  --def $(FINAL_DEF) --config flow/config.mk --model $(VIEWS_CHECK_MODELS) \
	  --cell-lef $(VIEWS_CELL_LEFS) --memory-lef $(VIEWS_MACRO_LEFS) --cell-lib $(call views_corner_libs,SS) \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/views.log || $(call views_failed,structure check)

# netlist linked with the slow libraries, and each mode's constraints read on it
	@cd $(VIEWS_CHECK_DIR) && VIEWS_LIBS="$(call views_corner_libs,SS)" VIEWS_NETLIST=$(abspath $(VIEWS_CHECK_NETLIST)) \
	  VIEWS_SDC="$(abspath $(VIEWS_CHECK_SDC))" $(VIEWS_STA) $(abspath scripts/check_views_netlist.tcl) > netlist.log 2>&1 \
	  || $(call views_failed,netlist link)
	@grep -E "^(netlist|sdc):" $(VIEWS_CHECK_DIR)/netlist.log
	@test $$(grep -c "^sdc: .* read," $(VIEWS_CHECK_DIR)/netlist.log) -eq $(words $(VIEWS_CHECK_SDC)) \
	  || $(call views_failed,constraints)
	@! awk '/^sdc: reading/ { reading = 1 } reading && /Warning|Error/' $(VIEWS_CHECK_DIR)/netlist.log | grep . \
	  || $(call views_failed,constraints)

# each model timed in a wrapper, the slow one slower than the fast one
	@cd $(VIEWS_CHECK_DIR) && for model in $(VIEWS_CHECK_MODELS); do \
	  VIEWS_LIB=$$model VIEWS_WRAPPER=wrapper_$$(basename $$model .lib).v $(VIEWS_STA) $(abspath scripts/check_views_model.tcl) \
	    2>&1 | tee model_$$(basename $$model .lib).log | grep -E "^(model|clock-to|setup|FAIL)|Error" || exit 1; \
	  ! grep -q -E "^(FAIL|Error)" model_$$(basename $$model .lib).log || exit 1; \
	done || $(call views_failed,model timing)
	@cd $(VIEWS_CHECK_DIR) && slow=$$(awk '/^clock-to-output/ { print $$(NF-1) }' model_$$(basename $(VIEWS_CHECK_SLOW) .lib).log) && \
	  fast=$$(awk '/^clock-to-output/ { print $$(NF-1) }' model_$$(basename $(VIEWS_CHECK_FAST) .lib).log) && \
	  awk -v slow=$$slow -v fast=$$fast 'BEGIN { exit !(slow > fast) }' \
	  || { echo "FAIL slow clock-to-output $$slow ps is not above the fast one, $$fast ps"; $(call views_failed,model corners); }

# abstract and layout read back
	@cd $(VIEWS_CHECK_DIR) && VIEWS_TECH_LEF=$(firstword $(VIEWS_LEFS)) VIEWS_LEF=$(abspath $(VIEWS_CHECK_LEF)) \
	  $(VIEWS_OPENROAD) $(abspath scripts/check_views_lef.tcl) 2>&1 | tee lef.log | grep -E "^(lef|FAIL)|ERROR" \
	  && ! grep -q -E "^(FAIL|\[ERROR)" $(abspath $(VIEWS_CHECK_DIR))/lef.log || $(call views_failed,LEF read)
	@$(VIEWS_PYTHON) scripts/check_views_gds.py $(VIEWS_CHECK_GDS) $(VIEWS_CHECK_LEF) 2>&1 | tee $(VIEWS_CHECK_DIR)/gds.log \
	  || $(call views_failed,GDS)

# parasitics of every corner on the final layout
	@cd $(VIEWS_CHECK_DIR) && VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_corner_libs,SS)" VIEWS_DEF=$(abspath $(FINAL_DEF)) \
	  VIEWS_SPEF="$(abspath $(VIEWS_CHECK_SPEF))" $(VIEWS_OPENROAD) $(abspath scripts/check_views_spef.tcl) > spef.log 2>&1 \
	  || $(call views_failed,SPEF read)
	@grep -E "^(spef|FAIL)|ERROR" $(VIEWS_CHECK_DIR)/spef.log
	@! grep -q -E "^(FAIL|\[ERROR)" $(VIEWS_CHECK_DIR)/spef.log || $(call views_failed,SPEF read)
	@! grep "not found" $(VIEWS_CHECK_DIR)/spef.log | grep -v -F -f $(VIEWS_CHECK_DIR)/unconnected.txt | grep . \
	  || $(call views_failed,SPEF read)

# each corner and mode timed on its delivered parasitics, against sign-off
	@cd $(VIEWS_CHECK_DIR) && rm -f slack_*.log && \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,func shift, \
	  { VIEWS_CORNER=$(corner) VIEWS_MODE=$(mode) VIEWS_LEFS="$(VIEWS_LEFS)" \
	    VIEWS_LIBS="$(call views_corner_libs,$(VIEWS_KIT_CORNER_$(corner)))" VIEWS_DEF=$(abspath $(FINAL_DEF)) \
	    VIEWS_SPEF="$(abspath $(filter %_$(corner).spef,$(VIEWS_CHECK_SPEF)))" VIEWS_SDC=$(abspath $(VIEWS_MODE_SDC_$(mode))) \
	    $(VIEWS_CHECK_OPENROAD) $(abspath scripts/check_views_slack.tcl) > slack_$(corner)_$(mode).log 2>&1 & } ;)) wait
	@$(PYTHON) scripts/check_views_slack.py --figures $(VIEWS_CHECK_FIGURES) --def $(FINAL_DEF) \
	  $(VIEWS_CHECK_DIR)/slack_*.log 2>&1 | tee $(VIEWS_CHECK_DIR)/slack.log || $(call views_failed,slack against sign-off)

	@echo "check-views passed in $$(( $$(date +%s) - $$(cat $(VIEWS_CHECK_DIR)/start) )) s, logs in $(VIEWS_CHECK_DIR)"
