# spine fence for the grant loop
# Placed by wirelength alone (top 7), each request port followed its reorder buffer: port 0
# settled at x 340 um and port 1 at x 856 um, so that the one-cycle grant loop (head window,
# collision, credits, back to the window) crossed 500 um of spine and missed setup by 2,978 ps.
# The request ports, the collision unit and the router share a fence at the spine's middle,
# under the shader pins. Fencing the reorder buffers and spine slices beside it as well (top 10)
# piled their cells against the fences' common edges, and the legalizer then failed on 340 cells.

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set fence_bottom [expr {[ord::microns_to_dbu $spine_bottom] + [ord::microns_to_dbu 14.0]}]
set fence_top [$core yMax]
set grant_half [ord::microns_to_dbu 95.0]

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
    $fence_bottom $fence_top [list "^gen_request$index\\.u_request_port/" {^u_collision/} {^u_router/}]]
if {$members < 3000} {
    utl::error FLW 504 "only $members cells found for the spine's centre fence"
}
