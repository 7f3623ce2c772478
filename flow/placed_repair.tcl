# Setup repair on the placed netlist, before legalization. Hold waits for the clock tree, since
# with ideal clocks it would only add buffers that the tree then makes useless.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
