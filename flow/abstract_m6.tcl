# M6 obstructions of the partition's abstract (sourced by flow/write_views.tcl).
#
# write_abstract_lef -bloat_occupied_layers covers the whole block on every layer that holds a
# shape, which would close the reserved M6 bands to the top's L2 crossbar. The M6 obstruction is
# replaced by one strip between each two bands, and each strip is cut back to the rows that the
# partition's own M6 shapes (wires, vias, straps and pins) occupy inside it. A strip is far wider
# than the M6 minimum width, so the spacing table asks 0.072 um between it and a wire; a strip that
# ended at a band's edge, half a pitch beyond the band's outer track, would leave a wire on that
# track 0.016 um from it and the top's router could not use the track. The partition's router
# keeps the same distance from its own band blockages, so its shapes stand further off and every
# band track stays open. scripts/check_layout.tcl (m6_abstract) counts the open tracks.

# Rows (y low, y high in database units) of every M6 shape of the block.
proc m6_shape_rows {block m6} {
    set rows {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set paths [odb::new_dbWirePathItr]
            set path [odb::new_dbWirePath]
            set shape [odb::new_dbWirePathShape]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set box [odb::dbWirePathShape_shape_get $shape]
                    if {![$box isVia]} {
                        if {[$box getTechLayer] eq $m6} {
                            lappend rows [list [$box yMin] [$box yMax]]
                        }
                        continue
                    }
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    # the via's own boxes count from its origin; its outline places the origin
                    set outline [$via getBBox]
                    set dy [expr {[$box yMin] - [$outline yMin]}]
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] eq $m6} {
                            lappend rows [list [expr {[$part yMin] + $dy}] [expr {[$part yMax] + $dy}]]
                        }
                    }
                }
            }
            odb::delete_dbWirePathShape $shape
            odb::delete_dbWirePath $path
            odb::delete_dbWirePathItr $paths
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $m6} {
                        lappend rows [list [$box yMin] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set outline [$via getBBox]
                set dy [expr {[$box yMin] - [$outline yMin]}]
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq $m6} {
                        lappend rows [list [expr {[$part yMin] + $dy}] [expr {[$part yMax] + $dy}]]
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6} {
                    lappend rows [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $m6} {
                utl::error FLW 703 "[$master getName] has M6 obstructions, which the abstract's strips do not read"
            }
        }
    }
    return $rows
}

proc open_m6_bands {lef_file} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set core [$block getCoreArea]

    # reserved M6 bands, the full-width M6 blockages
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set bands [lsort -integer -index 0 $bands]
    if {[llength $bands] == 0} {
        utl::error FLW 704 "no reserved M6 band in the block"
    }

    set handle [open $lef_file]
    set text [read $handle]
    close $handle
    set obs_section [string first "\n  OBS\n" $text]
    set pattern {\n(\s*)LAYER M6 ;\n(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
    if {$obs_section < 0 || ![regexp -start $obs_section -indices $pattern $text match_range]} {
        utl::error FLW 701 "no M6 obstruction in the OBS section of $lef_file"
    }
    lassign $match_range start end
    regexp $pattern [string range $text $start $end] -> layer_indent rect_indent x_low y_low x_high y_high
    set dbu [$block getDbUnitsPerMicron]
    set bottom [expr {round($y_low * $dbu)}]
    set top [expr {round($y_high * $dbu)}]

    # the spaces between the bands
    set spaces {}
    foreach band $bands {
        lappend spaces [list $bottom [lindex $band 0]]
        set bottom [lindex $band 1]
    }
    lappend spaces [list $bottom $top]

    # each strip covers the rows of the shapes in its space
    set rows [m6_shape_rows $block $m6]
    foreach row $rows {
        lassign $row row_low row_high
        foreach band $bands {
            if {$row_high > [lindex $band 0] && $row_low < [lindex $band 1]} {
                utl::error FLW 702 "an M6 shape at y [expr {double($row_low) / $dbu}] lies in the reserved band at y [expr {double([lindex $band 0]) / $dbu}]"
            }
        }
    }
    set m6_obstruction "\n${layer_indent}LAYER M6 ;\n"
    set strips 0
    foreach space $spaces {
        lassign $space space_low space_high
        set strip_low ""
        set strip_high ""
        foreach row $rows {
            lassign $row row_low row_high
            if {$row_high <= $space_low || $row_low >= $space_high} {
                continue
            }
            set row_low [expr {max($row_low, $space_low)}]
            set row_high [expr {min($row_high, $space_high)}]
            if {$strip_low eq "" || $row_low < $strip_low} {
                set strip_low $row_low
            }
            if {$strip_high eq "" || $row_high > $strip_high} {
                set strip_high $row_high
            }
        }
        if {$strip_low ne "" && $strip_high > $strip_low} {
            append m6_obstruction [format "%sRECT  %s %.11g %s %.11g ;\n" $rect_indent $x_low \
                [expr {double($strip_low) / $dbu}] $x_high [expr {double($strip_high) / $dbu}]]
            incr strips
        }
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [string replace $text $start $end $m6_obstruction]
    close $handle
    puts "M6 abstract: [llength $bands] reserved bands left open, $strips strips cut to the rows of [llength $rows] M6 shapes"
}
