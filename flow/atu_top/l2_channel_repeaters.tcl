# Not part of the flow. Top 32 ran it (commit b2236e8, with the L2 pins in three groups), and its
# global route overflowed more than top 31's: runs/top_clock_tree.rst, section Top 32.
#
# Repeaters for the wires that cross the partition row, in the channel of their pin group
# The transition limit (60 ps at SS) needs a repeater every 100 um or so even on M7, and no cell
# can stand over a partition, so every wire between the south band and the spine is buffered in
# a channel. Left to the placed repair, each wire's repeaters go to the channel nearest to its
# straight line, and in top 31 that was the middle channel for the whole writeback line: 800 of
# the 929 nets that span the partition row ran within 50 um of it, the channel held 5,608 cells,
# and the global route overflowed on M6 and M7 over partitions 1 and 2 and in that channel.
# Here each crossing wire gets a chain of three BUFx12f in the channel of its band end's pin
# group (flow/atu_top/pins.tcl): west of the fill pins the channel between partitions 0 and 1,
# east of them the channel between partitions 2 and 3, otherwise the middle channel. The repair
# then buffers each hop along the channel, and the horizontal legs run in the spine and the band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_partition"} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
    utl::error FLW 521 "found [llength $partitions] partitions, not 4"
}
set row_bottom [lindex $partitions 0 2]
set row_top [lindex $partitions 0 3]
set channels {}
for {set i 1} {$i < 4} {incr i} {
    lappend channels [expr {([lindex $partitions [expr {$i - 1}] 1] + [lindex $partitions $i 0]) / 2}]
}

# the fill pins bound the middle group
set fill_low ""
set fill_high ""
foreach bterm [$block getBTerms] {
    if {[string match l2_fill_* [$bterm getName]]} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$fill_low eq "" || $x < $fill_low} {
            set fill_low $x
        }
        if {$fill_high eq "" || $x > $fill_high} {
            set fill_high $x
        }
    }
}
if {$fill_low eq ""} {
    utl::error FLW 522 "no l2_fill pins found"
}

proc channel_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The x of the L2 pin that a band cell serves: its nets are followed, away from the spine, through
# cells with few fanouts, until one holds a port. The band's first register (the skid register of
# the writeback and the read request) stands where global placement left it, not at its pin.
proc channel_port_x {inst direction} {
    set seen [dict create [$inst getName] 1]
    set frontier [list $inst]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($direction eq "down") != [$iterm isOutputSignal]} {
                    continue
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    return [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                if {[llength [$net getITerms]] > 8} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $seen [$neighbour getName]] || [[$neighbour getMaster] isBlock]} {
                        continue
                    }
                    if {($direction eq "down") != [$other isInputSignal]} {
                        continue
                    }
                    dict set seen [$neighbour getName] 1
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
    return ""
}

# crossing nets: a driver on one side of the row and loads on the other
set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set band_loads {}
    set spine_loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK GCLK} || [string match ICG* [[$inst getMaster] getName]]} {
            set clock 1
            break
        }
        lassign [channel_pin_xy $iterm] x y
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $y]
        } elseif {$y < $row_bottom} {
            lappend band_loads [list $iterm $x]
        } elseif {$y > $row_top} {
            lappend spine_loads [list $iterm $x]
        }
    }
    if {$clock || $driver eq ""} {
        continue
    }
    lassign $driver driver_iterm driver_x driver_y
    if {$driver_y > $row_top && [llength $band_loads] > 0} {
        set band_cells [lmap load $band_loads {[lindex $load 0] getInst}]
        lappend crossings [list [$net getName] down $band_cells [lmap load $band_loads {lindex $load 0}]]
    } elseif {$driver_y < $row_bottom && [llength $spine_loads] > 0} {
        lappend crossings [list [$net getName] up [list [$driver_iterm getInst]] [lmap load $spine_loads {lindex $load 0}]]
    }
}

# Each crossing's band end takes its pin's x. A band register that serves one pin moves there,
# spread over the band's rows as flow/atu_top/l2_port_pins.tcl spreads the port registers, so
# that the wire from the channel runs along the band to the register and on to the pin.
set band_bottom [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
set band_rows 24
set row_height [ord::microns_to_dbu 0.27]
set placed_crossings {}
set moved 0
set unplaced 0
foreach crossing $crossings {
    lassign $crossing name direction band_cells load_iterms
    set xs {}
    foreach cell $band_cells {
        set x [channel_port_x $cell $direction]
        if {$x ne ""} {
            lappend xs $x
        }
    }
    if {[llength $xs] == 0} {
        # no pin within reach: the band cells' own x
        incr unplaced
        foreach cell $band_cells {
            lassign [$cell getLocation] x y
            lappend xs $x
        }
        set band_x [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
    } else {
        set band_x [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
        if {[llength $band_cells] == 1} {
            set cell [lindex $band_cells 0]
            if {[[$cell getMaster] isSequential] && ![$cell isFixed]} {
                set y [expr {$band_bottom + ($moved % $band_rows) * $row_height}]
                $cell setLocation [expr {$band_x - [[$cell getMaster] getWidth] / 2}] $y
                incr moved
            }
        }
    }
    lappend placed_crossings [list $name $direction $band_x $load_iterms]
}
set crossings $placed_crossings
puts "l2 channel repeaters: $moved band registers moved to their pins' x, $unplaced crossings reach no pin"

# the moves before this leave the placement's parasitics stale, and insert_buffer then stops
estimate_parasitics -placement
set margin [expr {6 * $dbu}]
set heights [list [expr {$row_top - $margin}] [expr {($row_top + $row_bottom) / 2}] [expr {$row_bottom + $margin}]]
set counts {0 0 0}
set index 0
foreach crossing $crossings {
    lassign $crossing name direction band_x load_iterms
    if {$band_x < $fill_low} {
        set channel 0
    } elseif {$band_x > $fill_high} {
        set channel 2
    } else {
        set channel 1
    }
    lset counts $channel [expr {[lindex $counts $channel] + 1}]
    # odb and the timer escape brackets differently: names are compared without backslashes
    set load_names [lmap iterm $load_iterms {string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set load_pins {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[string map {\\ {}} [get_full_name $pin]] in $load_names} {
            lappend load_pins $pin
        }
    }
    if {[llength $load_pins] != [llength $load_names]} {
        utl::error FLW 523 "net $name: found [llength $load_pins] of [llength $load_names] load pins"
    }
    set ys [expr {$direction eq "down" ? $heights : [lreverse $heights]}]
    # a small offset a net keeps each height's buffers from piling onto one row
    set offset [expr {(($index % 24) - 12) * [ord::microns_to_dbu 0.54]}]
    set stage 0
    foreach y $ys {
        set location [list [expr {double([lindex $channels $channel]) / $dbu}] [expr {double($y + $offset) / $dbu}]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $load_pins \
            -buffer_name l2_channel_${index}_$stage -net_name l2_channel_net_${index}_$stage -location $location
        # the loads now hang on the buffer's output net
        set name [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
        incr stage
    }
    incr index
}
puts "l2 channel repeaters: [llength $crossings] crossing nets, by channel west to east $counts, [expr {3 * $index}] BUFx12f"
if {[llength $crossings] < 600} {
    utl::error FLW 524 "only [llength $crossings] nets found across the partition row"
}
