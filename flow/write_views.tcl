# Hand-off views of the partition for one corner (CORNERS and VIEW_CORNER name it), from the routed
# database, or from an earlier stage (VIEW_SOURCE) when the top starts ahead of routing. The
# constraints are read again for that corner, without a driving cell on the clock port, whose
# delay the model would add to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set source 6_final
if {[info exists ::env(VIEW_SOURCE)]} {
    set source $::env(VIEW_SOURCE)
}
# The stage's own SDC holds the flow's false paths for the scan ports' setup, and sourcing the
# constraints again below does not take them off: partition 21's views, loaded with it, gave
# scan_in a hold check and no setup check, and the top timed no setup path from its scan inputs.
# The database is loaded with an empty SDC instead, so that the views keep those arcs for the top.
lassign [find_sdc_file $source.odb] stage sdc_file
set no_sdc views_no_constraints.sdc
close [open [file join $::env(RESULTS_DIR) $no_sdc] w]
load_design $source.odb $no_sdc
if {$source eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# the model carries the tree's insertion delay, not the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
    set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # the reserved M6 bands stay open to the top (flow/abstract_m6.tcl)
    source $::env(PROJECT)/flow/abstract_m6.tcl
    open_m6_bands $lef_file

    if {$source eq "6_final"} {
        write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
        file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
    }
}
