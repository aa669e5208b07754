# Timing repair on extracted wires after detailed routing

# Placement estimates read hold into the memories and at the scan ports up to
# 25 ps better than extraction, so the routed design is repaired once more on
# extracted parasitics, with a small hold margin for sign-off's own extraction.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 5
