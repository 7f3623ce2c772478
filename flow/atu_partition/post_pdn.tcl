# After the power grid: the M6 reserve for the top's crossbar, then the screen of blocked rows in
# front of the payload SRAMs' pin edges.
source $::env(PROJECT)/flow/atu_partition/m6_reserve.tcl
source $::env(PROJECT)/flow/atu_partition/pin_edge_screen.tcl
