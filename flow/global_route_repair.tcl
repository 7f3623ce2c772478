# Repair against the global route's parasitics. Placement estimates miss the detours that the
# router takes around crowded pin edges, which cost partition 16 up to 200 ps of setup.
if {![info exists ::env(GRT_REPAIR)] || !$::env(GRT_REPAIR)} {
    return
}

# port budgets count from the registers' mean clock arrival on the routed tree
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::report "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 200 -verbose
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)

# legalize and route the changed nets
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
