# Standard cell density in square bins over a window of a database, and the cells in a box by
# name pattern, for reading where a placement crowds.
#
#   ODB=<db> WINDOW="x0 x1 y0 y1" [BIN=4] [BOX="x0 x1 y0 y1"] openroad -exit -no_init scripts/cell_density.tcl
#
# Prints one line per bin row, north first: the standard cells' area over the bin's, in percent,
# each cell counted in the bin of its centre (macros aside). With BOX, it prints the 25 most
# frequent instance name patterns (digits as #) in the box and the 25 most frequent masters.

foreach name {ODB WINDOW} {
    if {![info exists ::env($name)]} {
        puts stderr "cell_density: $name is not set"
        exit 2
    }
}
set bin [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 4.0}]
lassign $::env(WINDOW) x0 x1 y0 y1
if {$x1 <= $x0 || $y1 <= $y0 || $bin <= 0} {
    puts stderr "cell_density: WINDOW '$::env(WINDOW)' or BIN '$bin' is empty"
    exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set nx [expr {int(ceil(($x1 - $x0) / $bin))}]
set ny [expr {int(ceil(($y1 - $y0) / $bin))}]
set box {}
if {[info exists ::env(BOX)]} {
    set box $::env(BOX)
}

array set area {}
array set pattern {}
array set master {}
set cells 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || ![$inst isPlaced]} {
        continue
    }
    set bb [$inst getBBox]
    set cx [expr {([$bb xMin] + [$bb xMax]) / 2.0 / $dbu}]
    set cy [expr {([$bb yMin] + [$bb yMax]) / 2.0 / $dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set key [expr {int(($cx - $x0) / $bin)}],[expr {int(($cy - $y0) / $bin)}]
        set a [expr {[$m getWidth] * [$m getHeight] / $dbu / $dbu}]
        set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + $a}]
    }
    if {$box ne ""} {
        lassign $box bx0 bx1 by0 by1
        if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} {
            incr cells
            set name [$inst getName]
            regsub -all {\[[0-9]+\]} $name {[]} name
            regsub -all {[0-9]+} $name {#} name
            incr pattern($name)
            set mn [$m getName]
            regsub {_ASAP7_75t_.*} $mn {} mn
            incr master($mn)
        }
    }
}

puts [format "cell density in %%, %.1f um bins, x from %.1f, north first" $bin $x0]
for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
    set line [format "y %6.1f " [expr {$y0 + $j * $bin}]]
    for {set i 0} {$i < $nx} {incr i} {
        set a [expr {[info exists area($i,$j)] ? $area($i,$j) : 0.0}]
        append line [format "%4.0f" [expr {100.0 * $a / ($bin * $bin)}]]
    }
    puts $line
}
if {$box ne ""} {
    puts "box $box: $cells cells"
    foreach {what arr} {patterns pattern masters master} {
        set list {}
        foreach {k v} [array get $arr] {
            lappend list [list $v $k]
        }
        puts "  $what:"
        foreach entry [lrange [lsort -integer -decreasing -index 0 $list] 0 24] {
            puts [format "    %6d  %s" {*}$entry]
        }
    }
}
