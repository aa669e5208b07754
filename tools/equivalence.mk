# Equivalence of the final layout netlist to the RTL, included by the top Makefile

EQ_TOOL := eqcheck
EQ_THREADS := 4
EQ_BUDGET := 900
EQ_TIME_LIMIT := 20m
EQ_DATABASE := $(FLOW_RESULTS)/6_final.odb

# The checker refuses any path through a symbolic link and any input in its
# own working folder, so it runs in the real build folder with its inputs in
# inputs/ below.
EQ_DIR = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eq
EQ_INPUTS = $(EQ_DIR)/inputs

# A netlist of the whole block, scan ports included, may be given in
# EQ_NETLIST in place of the one written from the final database.
EQ_NETLIST ?=

EQ_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
EQ_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))' 2>/dev/null)
EQ_LIBERTY := $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

.PHONY: equivalence
equivalence: SHELL := /bin/bash
equivalence:
	@set -o pipefail; \
	start=$$SECONDS; \
	mkdir -p $(BUILD)/eq; \
	dir=$(EQ_DIR); \
	inputs=$(EQ_INPUTS); \
	rm -rf $$inputs $$dir/final.v $$dir/report.json $$dir/eqcheck.log; \
	mkdir -p $$inputs; \
	if [[ -z "$(EQ_TOP)" || -z "$(EQ_CLOCKS)" ]]; then echo "eqcheck FAILED: no top or clocks in design.json"; exit 1; fi; \
	\
	if [[ -n "$(EQ_NETLIST)" ]]; then \
	  echo "netlist $(EQ_NETLIST)"; \
	  cp $(EQ_NETLIST) $$dir/final.v || { echo "eqcheck FAILED: no netlist $(EQ_NETLIST)"; exit 1; }; \
	else \
	  if [[ ! -f $(EQ_DATABASE) ]]; then echo "eqcheck FAILED: no final database $(EQ_DATABASE)"; exit 1; fi; \
	  echo "netlist from $(EQ_DATABASE)"; \
	  EQ_DATABASE=$(EQ_DATABASE) EQ_NETLIST=$$dir/final.v PLATFORM_DIR=$(PLATFORM_DIR) timeout $(EQ_TIME_LIMIT) \
	    $(LAYOUT_TOOL) -threads $(EQ_THREADS) -exit tools/eqcheck/write_netlist.tcl > $$dir/write.log 2>&1 \
	    || { tail -5 $$dir/write.log; echo "eqcheck FAILED: netlist not written"; exit 1; }; \
	fi; \
	$(PYTHON) tools/eqcheck/remove_port.py $$dir/final.v $$inputs/final.v --top $(EQ_TOP) --port scan_out \
	  || { echo "eqcheck FAILED: scan outputs not taken off"; exit 1; }; \
	\
	timeout $(EQ_TIME_LIMIT) $(SYNTH_TOOL) ref --top $(EQ_TOP) -G NUM_ENGINES=$(NUM_ENGINES) \
	  $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) --remove-port scan_out \
	  --findings $$inputs/ref.findings -o $$inputs/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 \
	  || { tail -5 $$dir/ref.log; echo "eqcheck FAILED: reference not written"; exit 1; }; \
	if grep -qE '^(stop|z) ' $$inputs/ref.findings; then \
	  grep -E '^(stop|z) ' $$inputs/ref.findings; echo "eqcheck FAILED: the reference holds z or stopped"; exit 1; \
	fi; \
	grep -E '^(x|undriven|latch|full_case|parallel_case) ' $$inputs/ref.findings | sed 's/^/reference: /'; \
	changed=$$(find $(RTL_FILES) -newer $(SYNTH_DIR)/jade.v 2>/dev/null | tr '\n' ' '); \
	if [[ -n $$changed ]]; then echo "note: RTL files newer than the synthesized netlist: $$changed"; fi; \
	\
	if [[ ! -f $(SYNTH_DIR)/stages/hints.lec ]]; then echo "eqcheck FAILED: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; fi; \
	cp -r $(SYNTH_DIR)/stages $$inputs/stages; \
	libraries=$$(printf "'%s', " $(EQ_LIBERTY)); \
	clocks=$$(printf "%s, " $(EQ_CLOCKS)); \
	sed -e "s|@TOP@|$(EQ_TOP)|" -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck/job.yaml > $$dir/job.yaml; \
	\
	(cd $$dir && timeout $(EQ_TIME_LIMIT) $(EQ_TOOL) --config job.yaml > run.log 2>&1); \
	status=$$?; \
	verdict=$$(grep -h 'Verdict:' $$dir/run.log | tail -1 | sed 's/.*Verdict: //'); \
	echo "$${verdict:-no verdict}"; \
	echo "run time $$((SECONDS - start)) s, log $$dir/run.log"; \
	if [[ $$status -ne 0 ]] || [[ $$verdict != "EQUIVALENT (exit 0)"* ]]; then \
	  grep -hE 'diagnosis|difference' $$dir/run.log | head -12; \
	  echo "eqcheck FAILED (exit $$status)"; exit 1; \
	fi; \
	echo "eqcheck passed"
