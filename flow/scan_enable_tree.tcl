# Buffer tree for the scan enable, built on the global placement. The loads are split in halves,
# across x and y in turn, until each group has at most 20 pins (the fanout limit). Each group gets
# a buffer at its centre, and the buffers are grouped the same way until the port drives 20 or
# fewer. Detailed placement legalizes the buffers, and the resizer sizes them.

proc split_groups {items size axis} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set other [expr {1 - $axis}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $other] \
        [split_groups [lrange $sorted $half end] $size $other]]
}

unset_dont_touch [get_nets scan_en]

set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set half_width [expr {[$buffer_master getWidth] / 2}]
set half_height [expr {[$buffer_master getHeight] / 2}]

set loads {}
foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set sinks [llength $loads]

set level 0
set buffers 0
while {[llength $loads] > 20} {
    set drivers {}
    set index 0
    foreach group [split_groups $loads 20 0] {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $buffer setPlacementStatus PLACED

        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set loads $drivers
    incr level
}

puts "scan enable tree: $sinks pins, $buffers buffers in $level levels"
