# The floorplan step already resizes cells, so the flow's list of barred cells holds from there on.
set_dont_use $::env(DONT_USE_CELLS)
