# Gate-level and clock checks of the project, included by the top Makefile

GATE_DIR := $(BUILD)/gate
GATE_THREADS := 4
GATE_TIME_LIMIT := 20m

.PHONY: check-scan check-xprop check-clocks
check-scan check-xprop check-clocks: SHELL := /bin/bash
$(GATE_DIR)/layout/jade.v $(GATE_DIR)/cells/done: SHELL := /bin/bash

# layout netlist
# The netlist is written from the latest saved database that has the scan
# chains stitched. LAYOUT_NETLIST may name another netlist instead.
GATE_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) JADE_ROOT=$(CURDIR) timeout $(GATE_TIME_LIMIT) \
  $(LAYOUT_TOOL) -threads $(GATE_THREADS) -exit
LAYOUT_STAGES := 6_final 5_route 4_cts 3_place
LAYOUT_NETLIST ?= $(GATE_DIR)/layout/jade.v

$(GATE_DIR)/layout/jade.v: FORCE
	@mkdir -p $(dir $@)
	@database=""; \
	for stage in $(LAYOUT_STAGES); do \
	  if [[ -f $(FLOW_RESULTS)/$$stage.odb ]]; then database=$(FLOW_RESULTS)/$$stage.odb; break; fi; \
	done; \
	if [[ -z $$database ]]; then echo "no placed database in $(FLOW_RESULTS)"; exit 1; fi; \
	echo "layout netlist from $$database"; \
	echo "$$database" > $(dir $@)database; \
	JADE_DB=$$database JADE_NETLIST=$(abspath $@) $(GATE_LAYOUT) scripts/netlist_from_db.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -5 $(dir $@)write.log; exit 1; }

# cell models
# The kit's models carry RVT names only, so the LVT and SLVT cells get renamed
# copies, without the primitives that the RVT files already define.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_COPIES := $(GATE_DIR)/cells

$(CELL_COPIES)/done: $(wildcard $(KIT_CELL_MODELS)/*.v)
	@mkdir -p $(CELL_COPIES)
	@for vt in L SL; do \
	  for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v; do \
	    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" \
	      $$model > $(CELL_COPIES)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@touch $@

# The simulator runs the netlists in four states with zero delay. The macros
# use the behavioural models in sim/.
GATE_SIM = SIM_THREADS=$(GATE_THREADS) timeout $(GATE_TIME_LIMIT) tools/simulate
GATE_SIM_OPTIONS = -nospecify $(foreach model,$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) $(KIT_CELL_MODELS)/empty.v \
  $(foreach vt,L SL,$(patsubst $(KIT_CELL_MODELS)/%.v,$(CELL_COPIES)/%_$(vt).v,$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) $(KIT_CELL_MODELS)/empty.v)),-v $(model))

# scan shift
# The chains are traced in the netlist, and the bench shifts a pattern through
# each of them. Both steps always run, so that a broken chain shows in each.
SCAN_DIR := $(GATE_DIR)/scan

check-scan: $(CELL_COPIES)/done $(LAYOUT_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@start=$$SECONDS; \
	echo "netlist $(LAYOUT_NETLIST)" > $(GATE_DIR)/scan.log; \
	$(PYTHON) tests/gate/netlist.py chains $(LAYOUT_NETLIST) $(SCAN_DIR) >> $(GATE_DIR)/scan.log 2>&1; \
	traced=$$?; \
	$(GATE_SIM) tests/gate/scan.f tb_scan 1 $(GATE_SIM_OPTIONS) +incdir+$(abspath $(SCAN_DIR)) \
	  $(abspath $(LAYOUT_NETLIST)) > $(SCAN_DIR)/simulation.log 2>&1; \
	simulated=$$?; \
	cat $(SCAN_DIR)/simulation.log >> $(GATE_DIR)/scan.log; \
	echo "run time $$((SECONDS - start)) s" >> $(GATE_DIR)/scan.log; \
	if [[ $$traced -eq 0 && $$simulated -eq 0 ]] && grep -q '^SCAN PASS' $(SCAN_DIR)/simulation.log; then \
	  grep -E '^ +[0-9]+ +[0-9]+|^SCAN' $(GATE_DIR)/scan.log; echo "check-scan passed, log $(GATE_DIR)/scan.log"; \
	else \
	  grep -E '^ERROR|^SCAN|chain .*fails|rror' $(GATE_DIR)/scan.log | head -20; \
	  echo "check-scan FAILED (trace exit $$traced, simulation exit $$simulated), log $(GATE_DIR)/scan.log"; exit 1; \
	fi

# reset from all X
# Each netlist runs each reset alone and both together. XPROP_NETLISTS holds
# NAME:NETLIST pairs.
XPROP_DIR := $(GATE_DIR)/xprop
XPROP_NETLISTS ?= synth:$(SYNTH_DIR)/jade.v layout:$(LAYOUT_NETLIST)
XPROP_RESETS := core fabric both

check-xprop: $(CELL_COPIES)/done $(filter-out $(SYNTH_DIR)/jade.v,$(foreach pair,$(XPROP_NETLISTS),$(lastword $(subst :, ,$(pair)))))
	@mkdir -p $(XPROP_DIR)
	@start=$$SECONDS; \
	failed=0; \
	: > $(GATE_DIR)/xprop.log; \
	for pair in $(XPROP_NETLISTS); do \
	  name=$${pair%%:*}; \
	  netlist=$${pair#*:}; \
	  mkdir -p $(XPROP_DIR)/$$name; \
	  echo "== $$name: $$netlist" >> $(GATE_DIR)/xprop.log; \
	  if ! $(PYTHON) tests/gate/netlist.py flops $$netlist $(XPROP_DIR)/$$name >> $(GATE_DIR)/xprop.log 2>&1; then \
	    echo "FAIL $$name: flip-flops not listed" | tee -a $(GATE_DIR)/xprop.log; failed=1; continue; \
	  fi; \
	  for reset in $(XPROP_RESETS); do \
	    log=$(XPROP_DIR)/$$name/$$reset.log; \
	    $(GATE_SIM) tests/gate/xprop.f tb_xprop 1 $(GATE_SIM_OPTIONS) +incdir+$(abspath $(XPROP_DIR))/$$name \
	      $$(realpath $$netlist) +reset=$$reset > $$log 2>&1; \
	    status=$$?; \
	    grep -v 'Time:' $$log | grep -E '^reset|flip-flops with|still X|unknown|^final|XPROP' | head -30 >> $(GATE_DIR)/xprop.log; \
	    if [[ $$status -eq 0 ]] && grep -q '^XPROP PASS' $$log; then \
	      echo "PASS $$name reset $$reset" | tee -a $(GATE_DIR)/xprop.log; \
	    else \
	      echo "FAIL $$name reset $$reset (exit $$status), log $$log" | tee -a $(GATE_DIR)/xprop.log; failed=1; \
	    fi; \
	  done; \
	done; \
	echo "run time $$((SECONDS - start)) s" >> $(GATE_DIR)/xprop.log; \
	if [[ $$failed -ne 0 ]]; then echo "check-xprop FAILED, log $(GATE_DIR)/xprop.log"; exit 1; fi; \
	echo "check-xprop passed, log $(GATE_DIR)/xprop.log"

# clock arrival and clock-tree slew
# The latest database from the clock tree on is read with the parasitics that
# the flow gives at its stage: its own SPEF after the final stage, extraction
# after routing, and the placement estimate before. Each corner and mode runs
# in a session of its own.
CLOCK_DIR := $(GATE_DIR)/clocks
CLOCK_STAGES := 6_final 5_route 4_cts
CLOCK_MODES := func:constraints/jade_func.sdc shift:constraints/jade_shift.sdc
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libraries = $(foreach vt,LVT SLVT RVT,$(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeregfile_32x46.lib
CLOCK_LIBS_slow := $(call corner_libraries,SS)
CLOCK_LIBS_fast := $(call corner_libraries,FF)

check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@start=$$SECONDS; \
	database=""; \
	for stage in $(CLOCK_STAGES); do \
	  if [[ -f $(FLOW_RESULTS)/$$stage.odb ]]; then database=$(FLOW_RESULTS)/$$stage.odb; break; fi; \
	done; \
	if [[ -z $$database ]]; then echo "check-clocks FAILED: no clock-tree database in $(FLOW_RESULTS)"; exit 1; fi; \
	spef=$${database%.odb}.spef; \
	case $$(basename $$database) in \
	  6_final.odb) if [[ -f $$spef && ! $$spef -ot $$database ]]; then parasitics="spef $$spef"; \
	               else parasitics="extract $(PLATFORM_DIR)/rcx_patterns.rules"; fi ;; \
	  5_route.odb) parasitics="extract $(PLATFORM_DIR)/rcx_patterns.rules" ;; \
	  *) parasitics="estimate -" ;; \
	esac; \
	failed=0; \
	: > $(GATE_DIR)/clocks.log; \
	for pair in $(CLOCK_MODES); do \
	  mode=$${pair%%:*}; \
	  sdc=$${pair#*:}; \
	  for corner in slow fast; do \
	    log=$(CLOCK_DIR)/$${mode}_$$corner.log; \
	    if [[ $$corner == slow ]]; then libraries="$(CLOCK_LIBS_slow)"; else libraries="$(CLOCK_LIBS_fast)"; fi; \
	    JADE_DB=$$database JADE_SDC=$$sdc JADE_MODE=$$mode JADE_CORNER=$$corner JADE_PARASITICS="$$parasitics" \
	      JADE_EXTRACTED=$(abspath $(CLOCK_DIR))/$${mode}_$$corner.spef \
	      JADE_LIBS="$$libraries" $(GATE_LAYOUT) scripts/clock_report.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -vE '^read |generated-by|^\[INFO|^\[WARNING STA-1140' $$log >> $(GATE_DIR)/clocks.log; \
	    if [[ $$status -ne 0 ]] || ! grep -q '^CLOCK REPORT DONE' $$log; then \
	      echo "FAIL $$mode $$corner (exit $$status), log $$log" | tee -a $(GATE_DIR)/clocks.log; failed=1; \
	    fi; \
	  done; \
	done; \
	echo "run time $$((SECONDS - start)) s" >> $(GATE_DIR)/clocks.log; \
	grep -E '^database|^clock |^core_clk|^fabric_clk|slew|^ +[0-9.]+ ps' $(GATE_DIR)/clocks.log; \
	if [[ $$failed -ne 0 ]]; then echo "check-clocks FAILED, log $(GATE_DIR)/clocks.log"; exit 1; fi; \
	echo "check-clocks passed, log $(GATE_DIR)/clocks.log"
