# Padding and soft blockages before global placement

source $::env(JADE_FLOW)/padding.tcl
source $::env(JADE_FLOW)/channel_blockage.tcl
