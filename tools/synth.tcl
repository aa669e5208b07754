# Synthesis of the JADE top with gatesyn at the SS corner

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set lib_dir $platform/lib/NLDM

# libraries
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The port driver and the clock gate of the RTL are RVT cells, so their
# libraries are read but every RVT cell is barred from mapping.
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_32x46.lib
read_liberty $libs

# cells kept out of mapping
# Registers map only to DFFHQNx1, whose scan twin SDFHx1 replaces it after the
# floorplan. The asynchronous flop serves the reset synchronisers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set_dont_use {SDF* ICG* DHL* DLL* DFFL* DFFHQx4* DFFHQNx2* DFFHQNx3* ASYNC_DFF*}

set_thread_count $::env(SYNTH_THREADS)

# register handling
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN_TOP) -parameter NUM_ENGINES=$::env(NUM_ENGINES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_checks -path_count 20 -group_path_count 5
report_design_area
report_cell_usage -flat
write_netlist $out/jade.v
