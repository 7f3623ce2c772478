# Moves after global placement that put the driver of a long wire at the wire's start. The
# resizer spaces the repeaters on a net by the strength of the net's own driver, not of the
# repeaters it adds: every 8 um behind an SDFHx1, about every 35 um behind the inverter that it
# sizes up. In top 28, 65,846 of the 185,503 repair buffers were on 3,909 nets driven by an SDFHx1.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]

# shader port buffers under their pins
# The port buffers that global placement adds belong to no fence, and in top 28 they stood 226 to
# 540 um from their pins on average. Each moves to its pin's x in the strip that the spine fences
# leave along the north edge.
set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(req|rsp)[01]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set y [expr {[$core yMax] - (2 + $moved % 8) * $row_height}]
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
    }
}
puts "wire drivers: $moved shader port buffers moved under their pins"
if {$moved < 1700} {
    utl::error FLW 510 "only $moved shader port buffers found"
}

# flop output inverters onto their flops
# Most flops drive their output through an inverter (the kit's flops have only QN), which
# wirelength places anywhere along the wire to the loads, so the flop itself drove up to 200 um of
# it. Scan inputs on the same net are left out, because the chains are stitched by placement.
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]] || [$cell isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    $cell setLocation [expr {$x + [$master getWidth]}] $y
    incr moved
}
puts "wire drivers: $moved flop output inverters and buffers moved onto their flops"

# a strong driver at the start of every long wire
# The placed repair spaces its repeaters by the drive of the net's own driver: on the 3_3 database
# of top 28b it put one every 8 um behind an SDFHx1 and inserted 152,434 buffers in 19,627 nets.
# With a BUFx12f beside the driver of each of the 16,307 nets of 40 um or more (half-perimeter of
# their pins), the same repair inserted 61,950 (experiment on that database, 4 threads), mostly
# BUFx6f. Nets with a port are left to the port buffers.
set dbu [$block getDbUnitsPerMicron]
set long_wire [expr {40 * $dbu}]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    set clock 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        # Clock nets are left to the tree builder. In top 29's first placement a BUFx12f at each
        # clock gate's output left the gated flops without a tree, 144 ps of wire behind it, and
        # hold at FF missed by 465 ps after the tree.
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK GCLK} || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set clock 1
            break
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$clock || $driver eq "" || $loads == 0} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $long_wire} {
        lappend long_nets [list [$net getName] $driver]
    }
}
# the moves above leave the placement's parasitics stale, and insert_buffer then stops (EST-0104)
estimate_parasitics -placement
set inserted 0
foreach entry $long_nets {
    lassign $entry name driver
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    # insert_buffer needs the names: left to itself it crashes in the hierarchical netlist
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] \
        -buffer_name wire_driver_$inserted -net_name wire_driver_net_$inserted \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr inserted
}
puts "wire drivers: $inserted BUFx12f inserted at the drivers of nets of 40 um or more"
if {$inserted < 10000} {
    utl::error FLW 511 "only $inserted long nets found for a strong driver"
}
