# Rows in front of the payload SRAMs' pin edges are cut back to PIN_EDGE_KEEPOUT um from the pins
# before the platform's tap step cuts the usual MACRO_ROWS_HALO_X around every macro and places
# the taps and end caps on the rows that are left.
#
# Each payload SRAM has 523 pins on M4 along one edge of 46.8 um. With cells up to the 2 um halo,
# partition 22b's detailed router kept 217 of its 229 violations in a window 3 to 16 um east of the
# west payload SRAM's pin edge, among the hold and repair buffers of the SRAM's inputs
# (runs/partition_route.rst). Without rows there, the pins' escapes on M4 and their vias down to
# M3 have the strip to themselves, and no buffer can be legalized into it, since taps and end caps
# go only where rows are.

set keepout $::env(PIN_EDGE_KEEPOUT)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set block [ord::get_db_block]

# strips as {x0 y0 x1 y1} in microns
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    # All fakeram pins are on the master's west edge, so an MY copy has them on its east edge.
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}]
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
    switch -- [$inst getOrient] {
        MY { lappend strips [list $x1 $y0 [expr {$x1 + $keepout}] $y1] }
        R0 { lappend strips [list [expr {$x0 - $keepout}] $y0 $x0 $y1] }
        default {
            utl::error FLW 411 "[$inst getName] has orientation [$inst getOrient]; the pin edge keep-out knows MY and R0 only"
        }
    }
}
if {[llength $strips] != 2} {
    utl::error FLW 412 "found [llength $strips] payload SRAMs, expected 2"
}

set cut 0
foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set sx0 [ord::microns_to_dbu $sx0]
    set sx1 [ord::microns_to_dbu $sx1]
    set sy0 [ord::microns_to_dbu $sy0]
    set sy1 [ord::microns_to_dbu $sy1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $sy0 || [$box yMin] >= $sy1 || [$box xMax] <= $sx0 || [$box xMin] >= $sx1} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set rx0 [$box xMin]
        set rx1 [$box xMax]
        set ry [$box yMin]
        set left_sites [expr {max(0, ($sx0 - $rx0) / $width)}]
        set right_x [expr {$rx0 + (($sx1 - $rx0 + $width - 1) / $width) * $width}]
        set right_sites [expr {max(0, ($rx1 - $right_x) / $width)}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $rx0 $ry $orient HORIZONTAL $left_sites $width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $ry $orient HORIZONTAL $right_sites $width
        }
        incr cut
    }
}
utl::info FLW 413 "cut $cut rows in front of the payload SRAMs' pin edges, keep-out $keepout um"

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
