# A route ECO round run again from the kept detailed route (5_2_route_drt.odb).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::route_eco_standalone 1
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
source $::env(PROJECT)/flow/route_eco.tcl
write_db $::env(RESULTS_DIR)/5_2_route.odb
