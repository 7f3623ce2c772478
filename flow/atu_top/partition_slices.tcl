# capture slices above their partitions
# Each partition's request capture and response slice registers must stand over the partition's
# pin edge, since its ports keep half the period for the partition. Placed freely, a slice settles
# between the partition and the spine's centre, and the half period is lost on the way to the pins.

set block [ord::get_db_block]
set slice_height [ord::microns_to_dbu 14.0]
set index 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set region [odb::dbRegion_create $block partition_slice$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $slice_height}]
    set group [odb::dbGroup_create $region partition_slice$index]

    set members 0
    set pattern [format {^gen_(capture|slice)\\?\[%d\\?\]\.(u_partition_slice|u_response_slice)/} $index]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "partition slices: $members cells over $name"
    if {$members < 500} {
        utl::error FLW 503 "only $members slice cells found for $name"
    }
    incr index
}
