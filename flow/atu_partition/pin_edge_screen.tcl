# Hard placement blockages on some of the rows in front of the payload SRAMs' pin edges, so that
# every placement step after the floorplan (global and detailed placement, the resizer's buffers,
# the tree's hold buffers) can fill at most PIN_EDGE_SCREEN_OPEN of every PIN_EDGE_SCREEN_PERIOD
# rows there, for PIN_EDGE_SCREEN_WIDTH um beyond the macro halo.
#
# Each payload SRAM has 523 pins on M4 along its 46.8 um edge, about one on every second M4
# track. The resizer buffers its 256 read data outputs at the pins, and the tree stage adds its
# wire and hold buffers there; on partition 23's tree database the first 4 um of cells in front
# of the west SRAM's pin edge were 91% to 97% full between y 148 and 160 um, where the rest of
# that region stands at 50% to 80% (runs/partition_route.rst). That is where the detailed
# router's last violations lay, and where the kit's spacing rules broke in the GDS.
#
# The taps and end caps are placed by then and are left uncovered, since a blockage over a tap
# fails the legalizer's row check (DPL-0033). Rows keep their sites, so filler cells fill the
# blocked stretches at the end of the flow as any other empty site.

set width_um $::env(PIN_EDGE_SCREEN_WIDTH)
set period $::env(PIN_EDGE_SCREEN_PERIOD)
set open_rows $::env(PIN_EDGE_SCREEN_OPEN)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
if {$period < 1 || $open_rows < 0 || $open_rows >= $period} {
    utl::error FLW 421 "PIN_EDGE_SCREEN_OPEN ($open_rows) must lie in 0 to PIN_EDGE_SCREEN_PERIOD - 1 ($period - 1)"
}
set block [ord::get_db_block]

# screens as {x0 y0 x1 y1} in dbu
set screens {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    # All fakeram pins are on the master's west edge, so an MY copy has them on its east edge.
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
    set near [ord::microns_to_dbu $halo_x]
    set far [ord::microns_to_dbu [expr {$halo_x + $width_um}]]
    switch -- [$inst getOrient] {
        MY { lappend screens [list [expr {[$box xMax] + $near}] $y0 [expr {[$box xMax] + $far}] $y1] }
        R0 { lappend screens [list [expr {[$box xMin] - $far}] $y0 [expr {[$box xMin] - $near}] $y1] }
        default {
            utl::error FLW 422 "[$inst getName] has orientation [$inst getOrient]; the pin edge screen knows MY and R0 only"
        }
    }
}
if {[llength $screens] != 2} {
    utl::error FLW 423 "found [llength $screens] payload SRAMs, expected 2"
}

# cells placed by now (taps, end caps), by row bottom
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

set blocked_rows 0
set blockages 0
set blocked_area 0.0
foreach screen $screens {
    lassign $screen sx0 sy0 sx1 sy1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $sy0 || [$box yMax] > $sy1 || [$box xMax] <= $sx0 || [$box xMin] >= $sx1} {
            continue
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        set index [expr {[$box yMin] / $height}]
        if {$index % $period < $open_rows} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        # stretch of the row inside the screen, on whole sites
        set rx0 [$box xMin]
        set x0 [expr {$rx0 + (max($sx0, $rx0) - $rx0 + $site_width - 1) / $site_width * $site_width}]
        set x1 [expr {$rx0 + (min($sx1, [$box xMax]) - $rx0) / $site_width * $site_width}]
        set cuts {}
        if {[dict exists $fixed [$box yMin]]} {
            set cuts [lsort -integer -index 0 [dict get $fixed [$box yMin]]]
        }
        set start $x0
        foreach cut [concat $cuts [list [list $x1 $x1]]] {
            lassign $cut cx0 cx1
            if {$cx1 <= $start} {
                continue
            }
            set end [expr {min($cx0, $x1)}]
            if {$end > $start} {
                odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
                incr blockages
                set blocked_area [expr {$blocked_area + ($end - $start) * $height / 1.0e6}]
            }
            set start [expr {max($start, $cx1)}]
            if {$start >= $x1} {
                break
            }
        }
        incr blocked_rows
    }
}
utl::info FLW 424 [format "pin edge screen: %d of every %d rows blocked for %.1f um in front of 2 payload SRAMs, %d rows, %d blockages, %.1f um2" \
    [expr {$period - $open_rows}] $period $width_um $blocked_rows $blockages $blocked_area]
