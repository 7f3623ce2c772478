# Each SRAM clock pin that flow/sram_clock_detach.tcl took off goes back onto the tree that was
# built from its own net: on the leaf net, among those that clock registers, whose driver lies
# nearest to the pin. A net whose tree has no register leaf gets the pin back as it was.

proc sram_clock_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets of the tree under a net: nets that clock a flop (not only clock gates or delay buffers)
proc sram_clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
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
    foreach leaf [sram_clock_leaves $root] {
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
