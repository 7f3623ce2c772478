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

# tile banks: two facing pairs along the south edge, back to back at the middle
# Each pair registers its read data in the column between its banks, and the ALU lanes sit north
# of the banks at the middle, between the two columns.
set banks [macros_of fakeram_256x128]
lassign [size_of fakeram_256x128] bank_width bank_height
set column 18.0
set pair_width [expr {2 * $bank_width + $column}]
set west_pair [expr {$middle - $pair_width}]
place_macro -macro_name [lindex $banks 0] -location [list $west_pair $bottom] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list [expr {$middle - $bank_width}] $bottom] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $middle $bottom] -orientation MY
place_macro -macro_name [lindex $banks 3] -location [list [expr {$middle + $pair_width - $bank_width}] $bottom] -orientation R0

# payload SRAMs at the north edge over the outer banks, pins towards the middle
# The band above them keeps the M3 port pins clear of their obstructions.
set port_band 1.08
set payloads [macros_of fakeram7_64x256]
lassign [size_of fakeram7_64x256] payload_width payload_height
set payload_y [expr {$top - $port_band - $payload_height}]
place_macro -macro_name [lindex $payloads 0] -location [list [expr {$west_pair + $bank_width - $payload_width}] $payload_y] -orientation MY
place_macro -macro_name [lindex $payloads 1] -location [list [expr {$middle + $pair_width - $bank_width}] $payload_y] -orientation R0

# mask stores in the north corners, pins towards the middle
set masks [macros_of fakeram7_256x34]
lassign [size_of fakeram7_256x34] mask_width mask_height
set mask_y [expr {$top - $port_band - $mask_height}]
place_macro -macro_name [lindex $masks 0] -location [list $left $mask_y] -orientation MY
place_macro -macro_name [lindex $masks 1] -location [list [expr {$right - $mask_width}] $mask_y] -orientation R0

set clearance [expr {$payload_y - $bottom - $bank_height}]
if {$clearance < 2.0} {
    utl::error FLW 401 "the payload SRAMs stand [format %.2f $clearance] um above the tile banks; the outline is too short"
}
foreach name [concat $banks $payloads $masks] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
