# The last setup and hold misses are repaired on the routed database, against extracted
# parasitics, and only the nets whose pins changed are routed again. The detailed route is kept
# first, so that a failed round can be run again from it (flow/route_eco_run.tcl).
if {![info exists ::env(ROUTE_ECO)] || !$::env(ROUTE_ECO)} {
    return
}
if {![info exists ::route_eco_standalone]} {
    write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
}

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_drt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# port budgets count from the registers' mean clock arrival on the routed tree
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
utl::report "routed, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set pins {}
foreach net [$block getNets] {
    set pins([$net getName]) [llength [$net getITerms]]
}

# repair
global_route -start_incremental
repair_design -verbose
if {![info exists ::env(ROUTE_ECO_SETUP)] || $::env(ROUTE_ECO_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 100 \
        -skip_buffer_removal -verbose
}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT)/flow/hold_mend.tcl
hold_mend

# Only new and resized cells move: the others are locked while the legalizer runs, so that their
# routed pins stay where the kept wires reach them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists placed($name)] &&
        [lindex $placed($name) 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, moved or resized cell, and every net that gained or lost a pin, loses its
# wires, since a pin that moved under a kept wire would leave an open or a short.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[info exists placed($name)] && $placed($name) eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists pins($name)] || $pins($name) != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::report "route ECO: $changed cells new, moved or resized, $rerouted nets to route again"
global_route -end_incremental -allow_congestion

# The round's detailed route ends after ROUTE_ECO_END_ITERATION iterations (8 unless set). In
# partition 18's first detailed route, violations fell slowly after the tenth iteration (2,755),
# almost all of them in one crowded 20 um window of the port band, at five minutes an iteration,
# which more iterations of the round would not clear.
set eco_end [expr {[info exists ::env(ROUTE_ECO_END_ITERATION)] ? $::env(ROUTE_ECO_END_ITERATION) : 8}]
set position [lsearch -exact $::all_args -droute_end_iter]
if {$position >= 0} {
    lset ::all_args [expr {$position + 1}] $eco_end
} else {
    lappend ::all_args -droute_end_iter $eco_end
}

# The router can stop with DRT-1231 (a pin without an access point) on nets that were not
# touched. Its wires are then all removed, the guides kept, and the block routed again.
if {[catch {detailed_route {*}$::all_args} message]} {
    utl::report "route ECO: detailed routing stopped ($message); routing every signal net again"
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    utl::report "route ECO: $removed nets lost their wires"
    detailed_route {*}$::all_args
}

# timing after the round, on parasitics extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
utl::report "routed, after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
