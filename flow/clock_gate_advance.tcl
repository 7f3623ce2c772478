# late clock gates onto an earlier tree net
# The tree builder balances gated branches coarsely, and the flops behind the largest gates were
# clocked up to 130 ps after the ungated flops, so every path into them missed hold. Delaying the
# early branches made hold worse, so each late gate's clock pin moves up its own branch instead,
# to the buffer output whose arrival lies nearest to what the gate needs, if that is nearer than
# where it is. Early branches stay.

proc advance_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc advance_kind {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
        return flop
    }
    if {[string match BUF* $cell] || [string match CLKBUF* $cell]} {
        return buffer
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return other
}

# flop clock pins under a driver pin, through clock buffers but not through further gates
proc advance_flops {driver} {
    set flops {}
    set drivers [list $driver]
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            switch [advance_kind $pin] {
                flop {
                    lappend flops $pin
                }
                buffer {
                    lappend drivers [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
                }
            }
        }
    }
    return $flops
}

proc advance_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [advance_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# buffer outputs above a pin, nearest first, up to the tree's root buffer
proc advance_ancestors {pin} {
    set ancestors {}
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [advance_kind $driver] ne "buffer"} {
            break
        }
        lappend ancestors $driver
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
    }
    return $ancestors
}

# the database keeps the netlist's escaped brackets in its names
proc advance_db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 332 "clock gate advance: no instance $name in the database"
    }
    return $inst
}

set advance_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set advance_gated [dict create]
set advance_branches {}
foreach gate $advance_gates {
    set flops [advance_flops [get_pins -of_objects $gate -filter "name == GCLK"]]
    if {[llength $flops] == 0} {
        continue
    }
    foreach pin $flops {
        dict set advance_gated [get_full_name $pin] 1
    }
    lappend advance_branches [list $gate $flops]
}
set advance_ungated {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[advance_kind $pin] eq "flop" && ![dict exists $advance_gated [get_full_name $pin]]} {
        lappend advance_ungated $pin
    }
}
if {[llength $advance_ungated] == 0} {
    utl::error FLW 331 "clock gate advance: no ungated flop on clk"
}
set advance_target [advance_mean $advance_ungated]
puts [format "clock gate advance: %d ungated flops at %.1f ps mean at SS, %d gated branches" \
    [llength $advance_ungated] $advance_target [llength $advance_branches]]

# a gate moves only if its flops are late by more than the tolerance, and only to a net that
# brings them at least that much earlier
set advance_tolerance 15.0
set advance_moves {}
set advance_late_before 0.0
set block [ord::get_db_block]
foreach branch $advance_branches {
    lassign $branch gate flops
    set late [expr {[advance_mean $flops] - $advance_target}]
    set advance_late_before [expr {max($advance_late_before, $late)}]
    if {$late <= $advance_tolerance} {
        continue
    }
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set wanted [expr {[advance_arrival $clock_pin] - $late}]
    set choice ""
    set distance $late
    foreach ancestor [lrange [advance_ancestors $clock_pin] 1 end] {
        set miss [expr {abs([advance_arrival $ancestor] - $wanted)}]
        if {$miss < $distance} {
            set choice $ancestor
            set distance $miss
        }
    }
    if {$choice ne ""} {
        lappend advance_moves [list $gate $flops $late [get_full_name [get_cells -of_objects $choice]]]
    }
}

# all moves at once, since one gate's move hardly changes another's arrival
foreach move $advance_moves {
    lassign $move gate flops late buffer_name
    set net [[[advance_db_inst $buffer_name] findITerm Y] getNet]
    set iterm [[advance_db_inst [get_full_name $gate]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
}
estimate_parasitics -placement

set advance_late_after 0.0
foreach branch $advance_branches {
    lassign $branch gate flops
    set advance_late_after [expr {max($advance_late_after, [advance_mean $flops] - $advance_target)}]
}
foreach move $advance_moves {
    lassign $move gate flops late buffer_name
    puts [format "clock gate advance: %s %.1f ps late, now %.1f behind %s" \
        [get_full_name $gate] $late [expr {[advance_mean $flops] - $advance_target}] $buffer_name]
}
puts [format "clock gate advance: %d gates moved; latest branch %.1f ps after the ungated mean before, %.1f after" \
    [llength $advance_moves] $advance_late_before $advance_late_after]

# input stage gates, judged by hold at the fast corner
# An input changes 22 ps after the mean arrival, so hold into the input registers needs their
# clock no later than the mean. The input stage's gate drives a subtree of its own, whose flops at
# FF came 51 ps after the mean in partition 20, while at SS they were on time. Its gate moves up
# the branch by as much as its flops' mean hold miss from the ports, plus the repair's margin and
# 5 ps. Setup from the ports has over 300 ps to spare. Early arrivals stand in for the late ones
# at FF, which differ by the derates (0.95 against 1.05).

proc advance_port_fed {clock_pin} {
    set cell [get_cells -of_objects $clock_pin]
    set data [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {$data eq ""} {
        return ""
    }
    set pin $data
    for {set depth 0} {$depth < 3} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            return $data
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    return ""
}

set advance_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set advance_input_moves {}
foreach branch $advance_branches {
    lassign $branch gate flops
    set fed {}
    foreach pin $flops {
        set data [advance_port_fed $pin]
        if {$data ne ""} {
            lappend fed $data
        }
    }
    if {2 * [llength $fed] < [llength $flops]} {
        continue
    }
    set miss 0.0
    foreach data $fed {
        set miss [expr {$miss - [get_property $data slack_min]}]
    }
    set late [expr {$miss / [llength $fed] + $advance_hold_margin}]
    if {$late <= 0.0} {
        continue
    }
    set wanted [expr {$late * 0.95 / 1.05}]
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set here [get_property $clock_pin arrival_min_rise]
    set choice ""
    set distance $wanted
    foreach ancestor [lrange [advance_ancestors $clock_pin] 1 end] {
        set gap [expr {abs($wanted - ($here - [get_property $ancestor arrival_min_rise]))}]
        if {$gap < $distance} {
            set choice $ancestor
            set distance $gap
        }
    }
    if {$choice ne ""} {
        lappend advance_input_moves [list $gate $fed $late [get_full_name [get_cells -of_objects $choice]]]
    }
}
foreach move $advance_input_moves {
    lassign $move gate fed late buffer_name
    set net [[[advance_db_inst $buffer_name] findITerm Y] getNet]
    set iterm [[advance_db_inst [get_full_name $gate]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
}
estimate_parasitics -placement
foreach move $advance_input_moves {
    lassign $move gate fed late buffer_name
    set worst 1e9
    foreach data $fed {
        set worst [expr {min($worst, [get_property $data slack_min])}]
    }
    puts [format "clock gate advance: input stage %s, %d port-fed flops, %.1f ps wanted, now behind %s, worst hold %.1f ps" \
        [get_full_name $gate] [llength $fed] $late $buffer_name $worst]
}
puts [format "clock gate advance: %d input stage gates moved" [llength $advance_input_moves]]
