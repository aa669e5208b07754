# Padding round the register files' read multiplexers (JADE_PAD_MASTERS)
#
# The OA33x read multiplexers of the register files pack into clusters that
# the global router fills one track past its adjusted capacity. A site of
# padding on each side spreads them in placement.
set_placement_padding -masters [get_lib_cells $::env(JADE_PAD_MASTERS)] -left 1 -right 1
