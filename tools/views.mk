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
VIEWS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

VIEWS_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) JADE_DB=$(abspath $(FINAL_DB)) JADE_RCX_RULES=$(RCX_RULES) \
  timeout $(VIEWS_TIME_LIMIT) $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit $(abspath flow/views.tcl)
VIEWS_STA = timeout $(VIEWS_TIME_LIMIT) sta -no_splash -exit
VIEWS_OPENROAD = timeout $(VIEWS_TIME_LIMIT) openroad -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS := $(addprefix $(VIEWS_DIR)/,jade.gds jade.lef jade.v jade_func.sdc jade_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),jade_$(corner).lib jade_$(corner).spef))

.PHONY: views check-views
views: check-views

$(VIEWS_WORK)/.dir:
	mkdir -p $(VIEWS_WORK)/check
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

# one session a corner
# The slow session also writes the abstract and the netlist.
define views_corner
$(VIEWS_DIR)/jade_$(1).lib $(VIEWS_DIR)/jade_$(1).spef &: $(FINAL_DB) $(VIEWS_WORK)/model_func.sdc flow/views.tcl
	JADE_CORNER=$(1) JADE_LIBS="$(call views_corner_libs,$(VIEWS_KIT_CORNER_$(1)))" \
	  JADE_SDC=$(abspath $(VIEWS_WORK)/model_func.sdc) JADE_SPEF=$(abspath $(VIEWS_DIR)/jade_$(1).spef) \
	  JADE_LIB=$(abspath $(VIEWS_DIR)/jade_$(1).lib) $(2) \
	  $(VIEWS_SESSION) > $(VIEWS_WORK)/session_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/session_$(1).log; exit 1; }
	grep -E "worst slack|LPN-0001] (extract|write)|WARNING|ERROR" $(VIEWS_WORK)/session_$(1).log
endef
$(eval $(call views_corner,ss,JADE_LEF=$(abspath $(VIEWS_DIR)/jade.lef) JADE_NETLIST=$(abspath $(VIEWS_DIR)/jade.v)))
$(eval $(call views_corner,ff))
$(eval $(call views_corner,tt))
$(VIEWS_DIR)/jade.lef $(VIEWS_DIR)/jade.v: $(VIEWS_DIR)/jade_ss.lib

# Each mode's constraints are written out as the layout tool reads them at the
# slow corner, so the port budgets name their reference register and the file
# needs none of the sign-off procedures.
define views_mode
$(VIEWS_DIR)/jade_$(1).sdc: $(2) $(VIEWS_DIR)/jade_ss.spef flow/views.tcl
	JADE_CORNER=ss JADE_LIBS="$(call views_corner_libs,SS)" JADE_SPEF_IN=$(abspath $(VIEWS_DIR)/jade_ss.spef) \
	  JADE_SDC=$(abspath $(2)) JADE_SDC_OUT=$(abspath $$@) \
	  $(VIEWS_SESSION) > $(VIEWS_WORK)/session_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/session_$(1).log; exit 1; }
	grep -E "worst slack|WARNING|ERROR" $(VIEWS_WORK)/session_$(1).log
endef
$(eval $(call views_mode,func,$(FUNC_SDC)))
$(eval $(call views_mode,shift,$(SHIFT_SDC)))

# checks
# Every view is read back by an open tool. VIEWS_CHECK_* name the inputs, so
# that a check can be tried on another file.
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/jade.v
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/jade.lef
VIEWS_CHECK_GDS ?= $(VIEWS_DIR)/jade.gds
VIEWS_CHECK_SLOW ?= $(VIEWS_DIR)/jade_ss.lib
VIEWS_CHECK_FAST ?= $(VIEWS_DIR)/jade_ff.lib
VIEWS_CHECK_TYPICAL ?= $(VIEWS_DIR)/jade_tt.lib
VIEWS_CHECK_SPEF ?= $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jade_$(corner).spef)
VIEWS_CHECK_SDC ?= $(VIEWS_DIR)/jade_func.sdc $(VIEWS_DIR)/jade_shift.sdc

# The netlist's ports are the reference for the LEF and the models.
define views_ports_tcl
foreach library $$::env(VIEWS_LIBS) { read_liberty $$library }
read_verilog $$::env(VIEWS_NETLIST)
link_design jade
set ports [lsort [lmap port [get_ports *] { get_full_name $$port }]]
set out [open $$::env(VIEWS_PORTS) w]
puts $$out [join $$ports \n]
close $$out
puts "netlist: [llength $$ports] ports, [llength [get_cells *]] cells"

foreach sdc $$::env(VIEWS_SDC) {
  set ::clock_tree_built 1
  read_sdc $$sdc
  puts "sdc: [file tail $$sdc] read"
}
endef

# Each model is bound in a wrapper of its own and timed with ideal clocks and
# zero port delays, so a path's slack gives the model's arc.
define views_model_tcl
read_liberty $$::env(VIEWS_LIB)
set directions {}
foreach pin [get_lib_pins */jade/*] {
  dict set directions [get_name $$pin] [get_property $$pin direction]
}
set pins [lsort [lmap pin [dict keys $$directions] { if {[llength [dict keys $$directions "$$pin\\\[*"]]} continue; set pin }]]
set ports [split [string trim [read [open $$::env(VIEWS_PORTS)]]] \n]
set missing [lmap port $$ports { if {$$port in $$pins} continue; set port }]
set extra [lmap pin $$pins { if {$$pin in $$ports} continue; set pin }]
puts "model [file tail $$::env(VIEWS_LIB)]: [llength $$pins] pins, [llength $$missing] ports missing, [llength $$extra] pins not ports"
if {[llength $$missing] || [llength $$extra]} {
  puts "FAIL pins differ from ports: missing [lrange $$missing 0 9] extra [lrange $$extra 0 9]"
  exit 1
}

# Buses are declared whole, since the model's pins are buses.
set widths {}
foreach port $$ports {
  regexp {^([^[]+)(\[([0-9]+)\])?$$} $$port -> base - bit
  if {$$bit eq ""} { set bit -1 }
  if {![dict exists $$widths $$base] || $$bit > [dict get $$widths $$base]} { dict set widths $$base $$bit }
}
set wrapper $$::env(VIEWS_WRAPPER)
set out [open $$wrapper w]
puts $$out "module views_top ([join [dict keys $$widths] ,]);"
dict for {base top} $$widths {
  set range [expr {$$top < 0 ? "" : "\[$$top:0\] "}]
  set direction [dict get $$directions [expr {$$top < 0 ? $$base : "$$base\[0\]"}]]
  puts $$out "  $$direction $$range$$base;"
}
puts $$out "  jade u_jade ([join [lmap base [dict keys $$widths] { string cat . $$base ( $$base ) }] ,]);"
puts $$out endmodule
close $$out
read_verilog $$wrapper
link_design views_top

create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_input_delay 0 -clock core_clk [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay 0 -clock core_clk [get_ports {m_axis_tdata[*] m_axis_tvalid}]
# A path found goes stale at the next search, so each slack is read at once.
set output_path [find_timing_paths -to [get_ports m_axis_tvalid] -path_delay max]
if {![llength $$output_path]} { puts "FAIL no arc from core_clk to m_axis_tvalid"; exit 1 }
puts [format "clock-to-output core_clk to m_axis_tvalid %.1f ps" [expr {952 - [get_property $$output_path slack]}]]
set input_path [find_timing_paths -from [get_ports s_axis_tvalid] -path_delay max]
if {![llength $$input_path]} { puts "FAIL no arc from s_axis_tvalid to core_clk"; exit 1 }
puts [format "setup s_axis_tvalid to core_clk %.1f ps" [expr {952 - [get_property $$input_path slack]}]]
endef

define views_lef_tcl
read_lef [lindex $$::env(VIEWS_LEFS) 0]
read_lef $$::env(VIEWS_LEF)
set master [[ord::get_db] findMaster jade]
if {$$master eq "NULL"} { puts "FAIL no macro jade"; exit 1 }
set ports [split [string trim [read [open $$::env(VIEWS_PORTS)]]] \n]
set signals {}
set layers {}
foreach mterm [$$master getMTerms] {
  set name [$$mterm getName]
  foreach mpin [$$mterm getMPins] {
    foreach box [$$mpin getGeometry] { dict lappend layers $$name [[$$box getTechLayer] getName] }
  }
  if {[$$mterm getSigType] in {POWER GROUND}} {
    puts "supply $$name on [lsort -unique [dict get $$layers $$name]], [llength [dict get $$layers $$name]] shapes"
    if {[lsort -unique [dict get $$layers $$name]] ne "M9"} { puts "FAIL supply $$name is not on M9 alone"; exit 1 }
  } else {
    lappend signals $$name
  }
}
set obstructed [lsort -unique [lmap box [$$master getObstructions] { [$$box getTechLayer] getName }]]
set pin_layers [lsort -unique [concat {*}[lmap name $$signals { dict get $$layers $$name }]]]
puts [format "lef: %.3f x %.3f um, %d signal pins on %s, obstructions on %s" \
  [expr {[$$master getWidth] / 1000.0}] [expr {[$$master getHeight] / 1000.0}] [llength $$signals] $$pin_layers $$obstructed]
if {[lsort $$signals] ne [lsort $$ports]} { puts "FAIL LEF pins differ from the netlist's ports"; exit 1 }
if {![llength $$obstructed]} { puts "FAIL no obstructions"; exit 1 }
set out [open $$::env(VIEWS_SIZE) w]
puts $$out "[$$master getWidth] [$$master getHeight]"
close $$out
endef

# The final DEF carries the same nets as the database, so every driven net
# takes its parasitics from each SPEF. Only outputs left open (full adders'
# carry outputs and spare ties) have no wire and stay unannotated.
define views_spef_tcl
foreach lef $$::env(VIEWS_LEFS) { read_lef $$lef }
foreach library $$::env(VIEWS_LIBS) { read_liberty $$library }
read_def $$::env(VIEWS_DEF)
foreach spef $$::env(VIEWS_SPEF) {
  read_spef $$spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set drivers [lmap line [split $$report \n] { if {![string match " *" $$line]} continue; string trim $$line }]
  set loaded [lmap driver $$drivers {
    set net [get_nets -quiet -of_objects [get_pins $$driver]]
    if {$$net in {"" NULL}} continue
    if {![llength [get_pins -quiet -of_objects $$net -filter "direction == input"]]} continue
    set driver
  }]
  puts "spef [file tail $$spef]: [llength $$drivers] drivers unannotated, [llength $$loaded] of them with loads"
  if {[llength $$loaded]} { puts "FAIL [file tail $$spef] leaves loaded nets unannotated: [lrange $$loaded 0 9]"; exit 1 }
}
endef

define views_gds_py
import sys
import klayout.db as db

gds, width, height = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("jade")
if top is None:
    sys.exit(f"FAIL no cell jade in {gds}, top cells {tops}")
box = top.bbox()
scale = layout.dbu * 1000
print(f"gds: top cells {tops}, {layout.cells()} cells, {layout.layers()} layers, "
      f"jade {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")
if round(box.width() * scale) > width or round(box.height() * scale) > height:
    sys.exit(f"FAIL jade is larger than the LEF outline ({width} x {height} nm)")
endef

check-views: SHELL := /bin/bash
check-views: $(VIEWS) | $(VIEWS_WORK)/.dir
	$(file > $(VIEWS_WORK)/check/ports.tcl,$(views_ports_tcl))
	$(file > $(VIEWS_WORK)/check/model.tcl,$(views_model_tcl))
	$(file > $(VIEWS_WORK)/check/lef.tcl,$(views_lef_tcl))
	$(file > $(VIEWS_WORK)/check/spef.tcl,$(views_spef_tcl))
	$(file > $(VIEWS_WORK)/check/gds.py,$(views_gds_py))
	@cd $(VIEWS_WORK)/check && set -o pipefail && start=$$SECONDS && \
	VIEWS_LIBS="$(call views_corner_libs,SS)" VIEWS_NETLIST=$(abspath $(VIEWS_CHECK_NETLIST)) VIEWS_PORTS=ports.txt \
	  VIEWS_SDC="$(abspath $(VIEWS_CHECK_SDC))" $(VIEWS_STA) ports.tcl 2>&1 | tee ports.log | grep -E "^(netlist|sdc|FAIL)|Error" && \
	! grep -q -E "^Error|Warning: .*(not found|unknown)" ports.log && \
	for model in $(abspath $(VIEWS_CHECK_SLOW) $(VIEWS_CHECK_FAST) $(VIEWS_CHECK_TYPICAL)); do \
	  VIEWS_LIB=$$model VIEWS_PORTS=ports.txt VIEWS_WRAPPER=wrapper_$$(basename $$model .lib).v \
	    $(VIEWS_STA) model.tcl 2>&1 | tee model_$$(basename $$model .lib).log | grep -E "^(model|clock-to|setup|FAIL)|Error" || exit 1; \
	done && \
	slow=$$(awk '/^clock-to-output/ { print $$(NF-1) }' model_$$(basename $(VIEWS_CHECK_SLOW) .lib).log) && \
	fast=$$(awk '/^clock-to-output/ { print $$(NF-1) }' model_$$(basename $(VIEWS_CHECK_FAST) .lib).log) && \
	{ awk -v slow=$$slow -v fast=$$fast 'BEGIN { exit !(slow > fast) }' || \
	  { echo "FAIL slow clock-to-output $$slow ps is not above the fast one, $$fast ps"; exit 1; }; } && \
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LEF=$(abspath $(VIEWS_CHECK_LEF)) VIEWS_PORTS=ports.txt VIEWS_SIZE=size.txt \
	  $(VIEWS_OPENROAD) lef.tcl 2>&1 | tee lef.log | grep -E "^(lef|supply|FAIL)|ERROR" && \
	! grep -q -E "^(FAIL|\[ERROR)" lef.log && \
	$(VIEWS_PYTHON) gds.py $(abspath $(VIEWS_CHECK_GDS)) $$(cat size.txt) 2>&1 | tee gds.log && \
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_corner_libs,SS)" VIEWS_DEF=$(abspath $(FINAL_DEF)) \
	  VIEWS_SPEF="$(abspath $(VIEWS_CHECK_SPEF))" $(VIEWS_OPENROAD) spef.tcl > spef.log 2>&1 && \
	grep -E "^(spef|FAIL)|ERROR" spef.log && \
	! grep -q -E "^(FAIL|\[ERROR)|not found" spef.log && \
	echo "check-views passed in $$((SECONDS - start)) s, logs in $(VIEWS_WORK)/check" || \
	{ echo "check-views FAILED, logs in $(VIEWS_WORK)/check"; exit 1; }
