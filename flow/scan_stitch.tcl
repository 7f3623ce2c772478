# Scan chains stitched by location on the global placement. The flops of each clock are cut into
# strips of equal count across x, one strip a chain. A chain sweeps one half of its strip row by
# row away from its ports and comes back through the other half, so both of its ends lie on the
# port side. SDFH has only QN, so the value inverts at every flop fed from another flop.

proc scan_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock of a flop is found by walking back from its clock pin through clock gates, buffers and
# inverters to an input port. Roots are remembered by net, because the clock nets are large.
proc scan_clock_root {net} {
    global scan_roots
    set start $net
    if {[dict exists $scan_roots $start]} {
        return [dict get $scan_roots $start]
    }
    while {$net ne "NULL"} {
        if {[dict exists $scan_roots $net]} {
            dict set scan_roots $start [dict get $scan_roots $net]
            return [dict get $scan_roots $net]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set scan_roots $start [$bterm getName]
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# A flop whose data input is reached from a flop on another clock is the first stage of a
# crossing. The search stops at flops, macros and ports, and after a few levels of logic.
proc scan_first_stage {inst root} {
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $nets] > 0 && [dict size $seen] < 64} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[[$driver getMaster] isBlock]} {
                continue
            }
            set clock [$driver findITerm CLK]
            if {$clock ne "NULL"} {
                if {[scan_clock_root [$clock getNet]] ne $root} {
                    return 1
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return 0
}

proc scan_path_length {from points to} {
    set length 0
    set previous $from
    foreach point [concat $points [list $to]] {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $length
}

# rows of the given height, taken from the row at y_first onwards; each row starts at the end
# nearer the last flop
proc scan_sweep {flops y_first height previous} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(abs([lindex $flop 1] - $y_first) / $height)}] $flop
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        set west [lindex $sorted 0]
        set east [lindex $sorted end]
        if {abs([lindex $east 0] - [lindex $previous 0]) < abs([lindex $west 0] - [lindex $previous 0])} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set previous [lindex $sorted end]
    }
    return $order
}

# order one strip from the point from to the point to
proc scan_order_strip {flops from to} {
    set by_x [lsort -integer -index 0 $flops]
    set middle [expr {[llength $by_x] / 2}]
    set halves [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]]

    set by_y [lsort -integer -index 1 $flops]
    set bottom [lindex $by_y 0 1]
    set top [lindex $by_y end 1]
    if {([lindex $from 1] + [lindex $to 1]) / 2 >= ($bottom + $top) / 2} {
        set near $top
        set far $bottom
    } else {
        set near $bottom
        set far $top
    }

    set best {}
    set best_length -1
    foreach first {0 1} {
        set outward [lindex $halves $first]
        set inward [lindex $halves [expr {1 - $first}]]
        foreach height {1000 1500 2000 3000 4000 6000 8000 12000} {
            set order [scan_sweep $outward $near $height $from]
            lappend order {*}[scan_sweep $inward $far $height [lindex $order end]]
            set length [scan_path_length $from $order $to]
            if {$best_length < 0 || $length < $best_length} {
                set best $order
                set best_length $length
            }
        }
    }
    return $best
}

set block [ord::get_db_block]

# flops by clock
# The reset synchronizers' asynchronous flops have no scan twin and are left out.
set ::scan_roots {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 601 "scan flop [$inst getName] has a clock that reaches no input port"
    }
    dict lappend domains $root [list {*}[scan_point $inst] $inst]
}

# chain ends
# In the top, the core chains continue from partition 0, and the last chain, on apb_clk, has its
# own input.
set ports 0
while {[$block findBTerm scan_in\[$ports\]] ne "NULL"} {
    incr ports
}
set partition [$block findInst u_partition0]
set chains {}
if {$partition eq "NULL"} {
    set level partition
    for {set k 0} {$k < $ports} {incr k} {
        lappend chains clk [$block findBTerm scan_in\[$k\]] [$block findBTerm scan_out\[$k\]]
    }
} else {
    set level top
    for {set k 0} {$k < $ports - 1} {incr k} {
        lappend chains clk [$partition findITerm scan_out\[$k\]] [$block findBTerm scan_out\[$k\]]
    }
    lappend chains apb_clk [$block findBTerm scan_in\[$k\]] [$block findBTerm scan_out\[$k\]]
}
foreach {clock source sink} $chains {
    if {$source eq "NULL" || $sink eq "NULL"} {
        utl::error FLW 602 "a scan port of the $clock chains is missing at the $level level"
    }
}
set clocks {}
foreach {clock source sink} $chains {
    dict incr clocks $clock
}
set flop_count 0
dict for {clock flops} $domains {
    incr flop_count [llength $flops]
    if {![dict exists $clocks $clock]} {
        utl::error FLW 603 "[llength $flops] scan flops are clocked from $clock, which has no chain"
    }
}

# strips
# Chain k takes the k-th strip from the west. Strips of one clock differ by one flop at most.
set strips {}
dict for {clock count} $clocks {
    if {![dict exists $domains $clock]} {
        utl::error FLW 606 "no scan flop is clocked from $clock"
    }
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        dict lappend strips $clock [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
}

set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $chain_file "# chain position instance inverted"
set used [dict map {clock count} $clocks {expr 0}]
set index 0
set total_length 0
set lengths {}
foreach {clock source sink} $chains {
    set strip [lindex [dict get $strips $clock] [dict get $used $clock]]
    dict incr used $clock
    set from [scan_point $source]
    set to [scan_point $sink]
    set order [scan_order_strip $strip $from $to]
    incr total_length [scan_path_length $from $order $to]

    # A chain must not end on the first stage of a synchronizer, whose output would then reach a
    # port in the functional mode.
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap >= 0 && [scan_first_stage [lindex $order $swap 2] $clock]} {
        incr swap -1
    }
    if {$swap < 0} {
        utl::error FLW 604 "chain $index holds only synchronizer first stages"
    }
    if {$swap != $last} {
        puts "scan stitch: chain $index ended on the crossing flop [[lindex $order $last 2] getName], moved to position $swap"
        set kept [lindex $order $swap]
        lset order $swap [lindex $order $last]
        lset order $last $kept
    }

    # connect
    # A position is marked inverted when its flop holds the complement of the element before it.
    if {$level eq "top" && $clock eq "clk"} {
        set source_name "[$partition getName]/[[$source getMTerm] getName]"
    } else {
        set source_name [$source getName]
    }
    set inverted 0
    set net [$source getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${index}_in]
        $source connect $net
    }
    puts $chain_file "$index in $source_name -"
    set position 0
    foreach flop $order {
        set inst [lindex $flop 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        puts $chain_file "$index $position [$inst getName] $inverted"
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${index}_$position]
            $output connect $net
        }
        set inverted 1
        incr position
    }

    # The RTL ties scan_out low, through buffers that synthesis may add. The port moves onto the
    # last flop's output, and the tie and its buffers go where nothing else uses them.
    set old [$sink getNet]
    if {$old ne "NULL"} {
        set chain {}
        set tied_net $old
        while {1} {
            set driver ""
            foreach iterm [$tied_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                utl::error FLW 605 "[$sink getName] has no driver, where a tie cell was expected"
            }
            lappend chain [list $driver $tied_net]
            set master [[$driver getMaster] getName]
            if {[string match TIE* $master]} {
                break
            }
            if {![string match BUF* $master]} {
                utl::error FLW 605 "[$sink getName] is driven by [$driver getName], not by a tie cell"
            }
            set tied_net [[$driver findITerm A] getNet]
        }
        $sink disconnect
        foreach link $chain {
            lassign $link cell cell_net
            if {[llength [$cell_net getITerms]] > 1 || [llength [$cell_net getBTerms]] > 0} {
                break
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $cell_net
        }
    }
    $sink connect $net
    puts $chain_file "$index out [$sink getName] 1"

    lappend lengths [llength $order]
    incr index
}
close $chain_file

set core [lrange $lengths 0 [expr {[dict get $clocks clk] - 1}]]
puts [format "scan stitch: %d flops in %d chains, %d to %d flops on clk, %.0f um of chain wire" $flop_count \
    [llength $lengths] [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] \
    [expr {$total_length / double([$block getDbUnitsPerMicron])}]]
