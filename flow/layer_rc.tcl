# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tree is routed on M5 and above, not at the platform's estimate.
set_wire_rc -clock -layer M5
