# Each SRAM clock pin that flow/sram_clock_detach.tcl took off goes back onto the tree that was
# built from its own net: on the leaf that clocks most of the flops driving the SRAM's inputs, or
# else on the register leaf whose driver lies nearest. A net whose tree has no register leaf gets
# the pin back as it was.

proc sram_clock_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets of the tree under a net: nets that clock a flop (not only clock gates or delay buffers)
proc sram_clock_leaves {root {all_name ""}} {
    if {$all_name ne ""} {
        upvar $all_name all
    }
    set all {}
    set leaves {}
    set nets [list $root]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend all $net
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CLKBUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sram_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sram_clock_is_flop {master} {
    return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# the first net above a flop's clock pin that is not behind a clock gate: the flop's own leaf when
# no gate lies between it and the port, else the net into the nearest gate
proc sram_clock_ungated {leaf} {
    set net $leaf
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [sram_clock_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input [[$driver findITerm CLK] getNet]
            return [expr {$input eq "NULL" ? "" : [$input getName]}]
        }
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [$leaf getName]
}

# clock nets of the flops that drive an SRAM's inputs, through buffers, counted by net
proc sram_clock_launch_nets {inst} {
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [sram_clock_driver $net]
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[sram_clock_is_flop $master]} {
                set clock [[$driver findITerm CLK] getNet]
                if {$clock ne "NULL"} {
                    dict incr counts [sram_clock_ungated $clock]
                }
                break
            }
            if {![string match BUF* $master] && ![string match INV* $master]} {
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return $counts
}

if {![info exists ::sram_clock_pins]} {
    utl::error FLW 301 "sram clocks: no list of detached SRAM clock pins; flow/sram_clock_detach.tcl did not run"
}
set block [ord::get_db_block]
set attached 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 302 "sram clocks: net $net_name of $inst_name/$pin_name is gone after the tree"
    }
    set pin [sram_clock_point $inst]
    set best $root
    set best_distance -1
    set leaves [sram_clock_leaves $root tree]

    # the ungated net that clocks most of the flops launching into the SRAM, or feeds their clock
    # gate, so that their hold is met without a row of delay cells at the SRAM's pin edge
    set launch [sram_clock_launch_nets $inst]
    set launch_count 0
    foreach leaf $tree {
        set name [$leaf getName]
        if {[dict exists $launch $name] && [dict get $launch $name] > $launch_count} {
            set best $leaf
            set launch_count [dict get $launch $name]
            set best_distance 0
        }
    }
    if {$launch_count > 0} {
        $iterm connect $best
        incr attached
        puts "sram clocks: $inst_name/$pin_name on [$best getName], the ungated clock of $launch_count of its launching flops"
        continue
    }

    foreach leaf $leaves {
        set driver [sram_clock_driver $leaf]
        if {$driver eq ""} {
            continue
        }
        set point [sram_clock_point $driver]
        set distance [expr {abs([lindex $point 0] - [lindex $pin 0]) + abs([lindex $point 1] - [lindex $pin 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect $best
    incr attached
    puts "sram clocks: $inst_name/$pin_name on [$best getName] ([ord::dbu_to_microns [expr {max($best_distance, 0)}]] um from its driver)"
}
puts "sram clocks: $attached SRAM clock pins hung on the register tree"
