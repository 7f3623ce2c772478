# The core clock enters at the west pin at the spine's height. A trunk buffer at the spine's
# centre takes every load of the pin's net, so that the tree is built from the spine's centre
# outwards and the wire from the pin to it runs on the clock layers (M6 and M7). SRAM clock pins
# are taken off first, as at the partition.
source [file join $::env(PROJECT) flow sram_clock_detach.tcl]

set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set trunk_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]
set clock_pin [[[ord::get_db_block] findBTerm clk] getBBox]
set trunk_y [expr {([ord::dbu_to_microns [$clock_pin yMin]] + [ord::dbu_to_microns [$clock_pin yMax]]) / 2.0}]
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0] -net [get_nets clk] \
    -location [list $trunk_x $trunk_y] -buffer_name clk_trunk -net_name clk_spine
detailed_placement

# insert_buffer may add a number to the names that it is given
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set trunk ""
foreach iterm [$port_net getITerms] {
    set trunk [$iterm getInst]
}
if {$trunk eq "" || [llength [$port_net getITerms]] != 1} {
    utl::error FLW 401 "clock trunk: the clock pin's net should drive the trunk buffer alone"
}
set spine [[$trunk findITerm Y] getNet]
lassign [$trunk getLocation] trunk_x trunk_y
puts [format "clock trunk: %s at %.2f %.2f um drives %d pins on %s" [$trunk getName] \
    [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y] [llength [$spine getITerms]] [$spine getName]]
