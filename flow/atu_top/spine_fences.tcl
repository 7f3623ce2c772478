# spine fences for the logic that the plan puts at the spine's middle
# Wirelength pulls each register stage towards the side with the widest nets: in top 7 each
# request port followed its reorder buffer (port 0 at a mean x of 340 um, port 1 at 856 um), and
# the one-cycle grant loop crossed 500 um of spine (-2,978 ps); the spine slices and the reorder
# buffers' logic followed the partitions (top 11, top 13), so the reorder buffers' writes missed
# by up to 2,428 ps. Three fences hold them for global placement, which also runs its
# timing-driven passes:
# - the request ports, collision unit, router and the four spine slices at the middle, above the
#   mask cache SRAMs, which leaves the strip around those to the mask cache and the fill logic
#   (fenced down to the slices' band, as in top 10, the legalizer failed on 340 cells there);
# - each reorder buffer and its response port beside it, on its register files' side.
# The fences are lifted after global placement (flow/global_place_hooks.tcl).

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set fence_bottom [expr {[ord::microns_to_dbu $spine_bottom] + [ord::microns_to_dbu 14.0]}]
set grant_bottom [expr {[ord::microns_to_dbu $cache_y] + [ord::microns_to_dbu $cache_height] + [ord::microns_to_dbu 2.0]}]
set fence_top [$core yMax]
set grant_half [ord::microns_to_dbu 120.0]
set side_width [ord::microns_to_dbu 170.0]

proc spine_fence {block name x0 x1 y0 y1 patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "spine fence %s: %d cells in x %.1f..%.1f um" $name $members \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
    return $members
}

set index {\\?\[[0-9]\\?\]}
set members [spine_fence $block spine_grant [expr {$centre - $grant_half}] [expr {$centre + $grant_half}] \
    $grant_bottom $fence_top [list "^gen_request$index\\.u_request_port/" {^u_collision/} {^u_router/} "^gen_slice$index\\.u_spine_slice/"]]
if {$members < 3000} {
    utl::error FLW 504 "only $members cells found for the spine's centre fence"
}
foreach {port name x0 x1} [list 0 spine_rob0 [expr {$centre - $grant_half - $side_width}] [expr {$centre - $grant_half}] \
                                1 spine_rob1 [expr {$centre + $grant_half}] [expr {$centre + $grant_half + $side_width}]] {
    set members [spine_fence $block $name $x0 $x1 $fence_bottom $fence_top \
        [list [format {^gen_response\\?\[%d\\?\]\.(u_reorder_buffer|u_response_port)/} $port]]]
    if {$members < 2000} {
        utl::error FLW 505 "only $members cells found for reorder buffer $port"
    }
}
