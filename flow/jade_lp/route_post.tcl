# Repair on extracted wires, then SLVT to LVT swaps off the critical paths

source $::env(JADE_ROOT)/tools/route_repair.tcl
source $::env(JADE_FLOW)/vt_recover.tcl
