# Pin rows shared by both levels. Buses keep their bit order. Pins are spread evenly along their
# span. On a north or south edge they alternate between M5 and M3, so that the level above reaches
# them on either layer without crowding one of them. West edge pins are on M4.

proc ordered_pins {groups} {
    set names {}
    foreach pattern $groups {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "west"} {
            set location [list [ord::dbu_to_microns [$die xMin]] [on_track $position 0.012 0.048]]
            place_pin -pin_name $name -layer M4 -location $location -pin_size {0.108 0.024} -force_to_die_boundary
        } else {
            set y [ord::dbu_to_microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
            if {$index % 2 == 0} {
                place_pin -pin_name $name -layer M5 -location [list [on_track $position 0.012 0.048] $y] \
                    -pin_size {0.024 0.108} -force_to_die_boundary
            } else {
                place_pin -pin_name $name -layer M3 -location [list [on_track $position 0.009 0.036] $y] \
                    -pin_size {0.018 0.108} -force_to_die_boundary
            }
        }
        incr index
    }
}

proc check_all_pins_placed {} {
    set placed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
            incr placed
        }
    }
    set signals [llength [get_ports *]]
    if {$placed != $signals} {
        utl::error FLW 301 "placed $placed of $signals pins; a port is missing from the pin groups"
    }
}
