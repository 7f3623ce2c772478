# spine fences for the logic that the plan puts at the spine's middle
# Wirelength pulls each register stage towards the side with the widest nets: in top 7 each
# request port followed its reorder buffer (port 0 at a mean x of 340 um, port 1 at 856 um), and
# the one-cycle grant loop crossed 500 um of spine (-2,978 ps); the spine slices and the reorder
# buffers' logic followed the partitions (top 11, top 13), so the reorder buffers' writes missed
# by up to 2,428 ps. These fences hold them for global placement:
# - the request ports, collision unit, router and the four spine slices at the middle, above the
#   mask cache SRAMs;
# - each reorder buffer and its response port beside it, on its register files' side;
# - the mask cache and the L2 interface's spine registers around the cache SRAMs;
# - each partition's capture slice, response capture and writeback relay and landing in a band
#   along the partition's north edge, under the fences above;
# - the fill channel register in the channel between partitions 1 and 2.
# In top 27 only the first two were fenced. They covered x 275.7 to 855.7 um down to 14 um above
# the partitions, so the logic of the slices over partitions 1 and 2 and the L2 interface's
# registers had that strip and the die's ends to go to: partition 2's slice, relay and landing
# stood at x 940 to 1043 um (its wb_data pins at 584 to 657 um), the four wb_grant_q flops at the
# west edge, and the fill channel register at the spine's east end, whose bus repeaters then
# filled the channel between partitions 2 and 3 (DPL-0036 on 186 cells).
# The fences are lifted after global placement (flow/global_place_hooks.tcl).

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set slice_bottom [ord::microns_to_dbu $spine_bottom]
set slice_top [expr {$slice_bottom + [ord::microns_to_dbu $slice_band]}]
set grant_bottom [expr {[ord::microns_to_dbu $cache_y] + [ord::microns_to_dbu $cache_height] + [ord::microns_to_dbu 2.0]}]
# With the mask cache above the slice band, the centre fence keeps about 34 um of height beside the
# register files, so it is 340 um wide and the reorder buffers' fences 120 um (their cells filled
# 17% of 170 um in top 28).
set grant_half [ord::microns_to_dbu 170.0]
set side_width [ord::microns_to_dbu 120.0]

# The fences stop 3 um short of the north edge. The port buffers that global placement adds on
# the shader pins belong to no fence, and the strip keeps them under their pins.
set fence_top [expr {[$core yMax] - [ord::microns_to_dbu 3.0]}]

# A flop's output inverter or buffer joins the flop's fence. Synthesis names it after the parent
# module, so a name pattern would leave it to another fence, and the wire to it would cross the die.
proc add_output_buffers {group} {
    set added 0
    foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal] || [$cell getGroup] ne "NULL"} {
                    continue
                }
                if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    $group addInst $cell
                    incr added
                }
            }
        }
    }
    return $added
}

proc fence {block name x0 x1 y0 y1 patterns} {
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
    incr members [add_output_buffers $group]
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "fence %s: %d cells, %.0f um2, in x %.1f..%.1f y %.1f..%.1f um" $name $members $area \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
    return $members
}

# capture slices over their partitions
# The band takes the slice (request capture, miss and writeback hold registers), the response
# capture and the writeback relay and landing of one partition, so each wide bus between a
# partition and its slice stays over the partition, and only registered lines run to the middle.
foreach name $partitions {
    regexp {([0-9]+)$} $name -> part
    set index [format {\\?\[%d\\?\]} $part]
    set box [[$block findInst $name] getBBox]
    set members [fence $block slice$part [$box xMin] [$box xMax] $slice_bottom $slice_top \
        [list "^gen_capture$index\\.u_partition_slice/" "^gen_slice$index\\.u_response_slice/" \
             "^u_l2_interface/gen_wb_(relay|land)$index\\."]]
    if {$members < 5000} {
        utl::error FLW 506 "only $members cells found for the slice over $name"
    }
}

# fill channel register between partitions 1 and 2, where the fill crosses the partition row
set west [[$block findInst [lindex $partitions 1]] getBBox]
set east [[$block findInst [lindex $partitions 2]] getBBox]
set members [fence $block fill_channel [$west xMax] [$east xMin] [$west yMin] [$west yMax] \
    [list {^u_l2_interface/(channel_|u_channel_gate/)}]]
if {$members < 520} {
    utl::error FLW 507 "only $members cells found for the fill channel register"
}

set index {\\?\[[0-9]\\?\]}
set members [fence $block spine_grant [expr {$centre - $grant_half}] [expr {$centre + $grant_half}] \
    $grant_bottom $fence_top [list "^gen_request$index\\.u_request_port/" {^u_collision/} {^u_router/} "^gen_slice$index\\.u_spine_slice/"]]
if {$members < 3000} {
    utl::error FLW 504 "only $members cells found for the spine's centre fence"
}
foreach {port name x0 x1} [list 0 spine_rob0 [expr {$centre - $grant_half - $side_width}] [expr {$centre - $grant_half}] \
                                1 spine_rob1 [expr {$centre + $grant_half}] [expr {$centre + $grant_half + $side_width}]] {
    set members [fence $block $name $x0 $x1 $slice_top $fence_top \
        [list [format {^gen_response\\?\[%d\\?\]\.(u_reorder_buffer|u_response_port)/} $port]]]
    if {$members < 2000} {
        utl::error FLW 505 "only $members cells found for reorder buffer $port"
    }
}

# mask cache and the L2 interface's spine registers around the cache SRAMs
# Every cell of the L2 interface that no fence above and no south band holds goes here: the
# writeback grant (wb_grant_q), the 512-bit select and the spine's writeback register (out_wb_*,
# named cache_update_* in the netlist), which feeds the cache's update, and also the fill steering
# register, the read captures and the arbiters. The south band's flops take their output inverters
# first, so that the landing register's inverters stay with it.
add_output_buffers [$block findGroup l2_port_band]
fence $block spine_cache [expr {$centre - $grant_half}] [expr {$centre + $grant_half}] $slice_top $grant_bottom \
    [list {^u_mask_cache/} {^u_l2_interface/}]
set beside_cache 0
foreach inst [$block getInsts] {
    if {![regexp {^u_l2_interface/(wb_grant_q|cache_update_(data|addr))} [$inst getName]]} {
        continue
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne "spine_cache"} {
        utl::error FLW 508 "[$inst getName] is not fenced beside the mask cache"
    }
    incr beside_cache
}
if {$beside_cache != 566} {
    utl::error FLW 509 "found $beside_cache writeback grant and spine register flops beside the mask cache, not 566"
}
