# Cells barred from every stage

# The floorplan stage sets no barred cells of its own, and its repair would
# otherwise take RVT cells and flops without a scan twin.
set_dont_use $::env(DONT_USE_CELLS)
