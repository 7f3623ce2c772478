# Port budgets count from the registers' mean clock arrival, which the constraints measure only
# once the tree is built. They are read again before the repair.
# SRAM clock pins back onto the register tree (flow/sram_clock_detach.tcl took them off)
source $::env(PROJECT)/flow/sram_clock_attach.tcl

set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
estimate_parasitics -placement

# a level's own balancing of the built tree, ahead of repair
if {[info exists ::env(CTS_BALANCE_TCL)]} {
    source $::env(CTS_BALANCE_TCL)
}

# chains in clock-leaf order, so that scan neighbours share their branch of the built tree
source $::env(PROJECT)/flow/scan_restitch.tcl

# CTS_REPAIR = 0 builds the tree without repair, for a first look at a level whose timing is far
# from closed.
if {[info exists ::env(CTS_REPAIR)] && !$::env(CTS_REPAIR)} {
    return
}

# Setup repair is capped: on the partition it reached -49 ps within 100 iterations and then ran
# for 40 minutes more without gain, on the clock gates' enables in the operand queue.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 200 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
