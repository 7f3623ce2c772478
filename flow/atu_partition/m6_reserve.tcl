# A third of the partition's M6 tracks is left to the L2 crossbar that the top routes across it.
# The reserve is a set of thin east-west routing blockages, one centred in each space between two
# M6 strap pairs and running across the macros too, so that every part of the grid keeps its M6.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]

# M6 straps
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] < 2} {
    utl::error FLW 201 "found [llength $straps] M6 straps, so there is nowhere to put the M6 reserve"
}

# spaces between strap pairs; the narrow space inside a pair is skipped
set spaces {}
set previous_top [lindex $straps 0 1]
foreach strap [lrange $straps 1 end] {
    lassign $strap strap_bottom strap_top
    if {$strap_bottom - $previous_top > [ord::microns_to_dbu 1.0]} {
        lappend spaces [list $previous_top $strap_bottom]
    }
    set previous_top $strap_top
}

# M6 tracks
set grid [$block findTrackGrid $layer]
set tracks {}
foreach y [$grid getGridY] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
        lappend tracks $y
    }
}
set needed [expr {int(ceil([llength $tracks] / 3.0))}]
set per_space [expr {int(ceil(double($needed) / [llength $spaces]))}]

# one band of tracks in the middle of each space, with half a pitch beyond its outer tracks
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set reserved 0
foreach space $spaces {
    lassign $space space_bottom space_top
    set inside {}
    foreach y $tracks {
        if {$y - $pitch / 2 >= $space_bottom && $y + $pitch / 2 <= $space_top} {
            lappend inside $y
        }
    }
    if {[llength $inside] < $per_space} {
        utl::error FLW 202 "the space at y [ord::dbu_to_microns $space_bottom] holds [llength $inside] M6 tracks, fewer than the $per_space of its band"
    }
    set first [expr {([llength $inside] - $per_space) / 2}]
    set band [lrange $inside $first [expr {$first + $per_space - 1}]]
    odb::dbObstruction_create $block $layer [$core xMin] [expr {[lindex $band 0] - $pitch / 2}] \
        [$core xMax] [expr {[lindex $band end] + $pitch / 2}]
    incr reserved [llength $band]
}

set share [expr {100.0 * $reserved / [llength $tracks]}]
puts [format "M6 reserve: %d of %d tracks (%.1f%%) in %d bands of %d" $reserved [llength $tracks] $share [llength $spaces] $per_space]
if {$reserved < $needed} {
    utl::error FLW 203 "the M6 reserve holds $reserved tracks, fewer than a third ($needed)"
}
