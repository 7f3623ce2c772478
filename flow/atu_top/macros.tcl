# Partitions: a row west to east in interleave order, above the south band that holds the L2 port
# registers and under the spine. They stay in R0. Their pins lie on the partition's own M3 and M5
# tracks, so each origin is a multiple of 0.144 um (both pitches) in x and of the M6 pitch in y,
# where the partition's supply pins are.

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($left + $right) / 2.0}]

set partitions [macros_of atu_partition]
lassign [size_of atu_partition] partition_width partition_height
set channel 12.0
set south_band 19.6
set row_width [expr {4 * $partition_width + 3 * $channel}]
set x [expr {0.144 * ceil(($middle - $row_width / 2.0) / 0.144)}]
set partition_y [expr {0.064 * ceil(($bottom + $south_band) / 0.064)}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
    set x [expr {0.144 * floor(($x + $partition_width + $channel) / 0.144)}]
}
set spine_bottom [expr {$partition_y + $partition_height}]

# reorder buffer register files: one group a port on either side of the spine's middle, below the
# shader ports, in pairs whose pins face a shared column
set port_band 1.08
set register_files [macros_of fakeregfile_128x64]
lassign [size_of fakeregfile_128x64] file_width file_height
set column 10.0
set gap 20.0
set file_y [expr {$top - $port_band - $file_height}]
set pair_width [expr {2 * $file_width + $column}]
foreach {group start} [list [lrange $register_files 0 3] [expr {$middle - $gap / 2 - 2 * $pair_width - $column}] \
                             [lrange $register_files 4 7] [expr {$middle + $gap / 2}]] {
    set x $start
    foreach {west east} $group {
        place_macro -macro_name $west -location [list $x $file_y] -orientation MY
        place_macro -macro_name $east -location [list [expr {$x + $file_width + $column}] $file_y] -orientation R0
        set x [expr {$x + $pair_width + $column}]
    }
}

# mask cache SRAMs at the middle of the spine's south side, where the partitions' fills leave,
# pins facing a shared column, above the band that holds the partitions' capture slices
# (flow/atu_top/spine_fences.tcl). In top 28 they stood 4 um above the partitions, inside the
# slices of partitions 1 and 2 and over the mouth of the channel between them, with no rows
# beneath, and 932 of the legalizer's 951 failures lay around them.
set caches [macros_of fakeram_256x64]
lassign [size_of fakeram_256x64] cache_width cache_height
set slice_band 20.0
set cache_y [expr {$spine_bottom + $slice_band + 2.0}]
place_macro -macro_name [lindex $caches 0] -location [list [expr {$middle - $column / 2 - $cache_width}] $cache_y] -orientation MY
place_macro -macro_name [lindex $caches 1] -location [list [expr {$middle + $column / 2}] $cache_y] -orientation R0

if {$cache_y + $cache_height > $file_y - 2.0} {
    utl::error FLW 501 "the spine is too short for the mask cache under the reorder buffer"
}
foreach name [concat $partitions $register_files $caches] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

source [file join [file dirname [info script]] south_band.tcl]
source [file join [file dirname [info script]] spine_fences.tcl]
