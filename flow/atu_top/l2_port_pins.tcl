# L2 port registers beside their pins
# Global placement leaves each port register halfway between its pin and the spine, up to 250 um
# from the pin, and an output then misses its half-period budget on the wire to the pin. Each
# register that drives an L2 output or takes an L2 input directly moves to its pin's x in the
# south band, spread over the band's rows, and the legalizer settles them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set band_rows 24
set row_height [ord::microns_to_dbu 0.27]

# the registers on a pin's net, through a chain of inverters or buffers (every flop here drives
# its Q through an inverter, and timing-driven placement adds buffers), with those cells
proc l2_port_cells {bterm} {
    set cells {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 10 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set output [expr {[$bterm getIoType] eq "OUTPUT"}]
                if {$output != [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend cells $inst
                    continue
                }
                set inputs {}
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend inputs $pin
                    } elseif {[$pin isOutputSignal]} {
                        lappend outputs $pin
                    }
                }
                if {[llength $inputs] == 1 && [llength $outputs] == 1 && ([string match INV* [$master getName]] || [string match BUF* [$master getName]])} {
                    lappend cells $inst
                    lappend next [expr {$output ? [[lindex $inputs 0] getNet] : [[lindex $outputs 0] getNet]}]
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
    return $cells
}

set moved 0
set registers 0
set index 0
set bare {}
foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cells [l2_port_cells $bterm]
    set found 0
    foreach cell $cells {
        if {[[$cell getMaster] isSequential]} {
            set found 1
        }
    }
    if {!$found} {
        lappend bare [$bterm getName]
    }
    foreach inst $cells {
        if {[$inst isFixed]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set y [expr {$band_bottom + ($index % $band_rows) * $row_height}]
        $inst setLocation [expr {$pin_x - $width / 2}] $y
        incr moved
        incr index
        if {[[$inst getMaster] isSequential]} {
            incr registers
        }
    }
}
puts "l2 port pins: $registers registers and [expr {$moved - $registers}] inverters or buffers moved beside their pins"
puts "l2 port pins: [llength $bare] pins reach no register through inverters or buffers: [lrange [lsort -dictionary $bare] 0 9]"
if {$registers < 1000} {
    utl::error FLW 504 "only $registers L2 port registers found beside the south pins"
}
