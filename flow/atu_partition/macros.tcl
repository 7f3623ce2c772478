# Every fakeram has all its pins on its west edge (M4), so a mirrored copy (MY) has them on its
# east edge. Locations are south-west corners in core coordinates, and place_macro puts the pins
# on the M4 tracks.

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

# tile banks: two facing pairs along the south edge
# Each pair registers its read data in the column between its banks, and the ALU lanes sit north
# of the banks at the middle, between the two columns. Both banks of a pair face their pins into
# the column. The outer banks stand at the core's edges and the inner ones back to back at the
# middle, so that no logic can be placed behind a bank. Fill, writeback and drain lines reach
# all four banks, and over a bank only M6 runs east to west, with a third of it reserved. The
# inner banks therefore stand on a routing corridor that placement keeps free of cells, which
# carries the lines between the columns on M2 and M4 (runs/partition_route.rst, partitions 10
# to 14).
set banks [macros_of fakeram_256x128]
lassign [size_of fakeram_256x128] bank_width bank_height
set corridor 14.04
set inner_y [expr {$bottom + $corridor}]
place_macro -macro_name [lindex $banks 0] -location [list $left $bottom] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list [expr {$middle - $bank_width}] $inner_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $middle $inner_y] -orientation MY
place_macro -macro_name [lindex $banks 3] -location [list [expr {$right - $bank_width}] $bottom] -orientation R0

# The corridor's blockage is soft: a hard one covered the well taps in its rows, and the legalizer
# then failed its row check (DPL-0033).
set halo 2.0
set corridor_blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu [expr {$middle - $bank_width - $halo}]] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu [expr {$middle + $bank_width + $halo}]] [ord::microns_to_dbu $inner_y]]
$corridor_blockage setSoft

# payload SRAMs at the north edge over the columns, pins towards the middle
# The band above them lets the port pins over a macro, half of them on M3, which the macros
# obstruct, escape sideways on M2 and M4. A 1.08 um band overflowed at global route over the west
# payload SRAM's north edge. With 8 um, partition 16 routed globally without overflow, but 2,849
# of the detailed router's 3,451 violations after its sixth iteration lay in that band over the
# east payload SRAM, among the inbound pins, the input registers and their hold buffers (run P in
# runs/partition_route.rst). The SRAMs stand 38 um above the inner banks, so the band is doubled.
set port_band 16.0
set payloads [macros_of fakeram7_64x256]
lassign [size_of fakeram7_64x256] payload_width payload_height
set payload_y [expr {$top - $port_band - $payload_height}]
set payload_inset 48.0
place_macro -macro_name [lindex $payloads 0] -location [list [expr {$left + $payload_inset}] $payload_y] -orientation MY
place_macro -macro_name [lindex $payloads 1] -location [list [expr {$right - $payload_inset - $payload_width}] $payload_y] -orientation R0

# mask stores in the north corners, pins towards the middle
set masks [macros_of fakeram7_256x34]
lassign [size_of fakeram7_256x34] mask_width mask_height
set mask_y [expr {$top - $port_band - $mask_height}]
place_macro -macro_name [lindex $masks 0] -location [list $left $mask_y] -orientation MY
place_macro -macro_name [lindex $masks 1] -location [list [expr {$right - $mask_width}] $mask_y] -orientation R0

set clearance [expr {$payload_y - $inner_y - $bank_height}]
if {$clearance < 2.0} {
    utl::error FLW 401 "the payload SRAMs stand [format %.2f $clearance] um above the tile banks; the outline is too short"
}
foreach name [concat $banks $payloads $masks] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
