# Before the fill step: the pin edge screen's hard placement blockages
# (flow/atu_partition/pin_edge_screen.tcl) are removed, so that filler cells close the blocked
# stretches of the rows as they close every other empty site. The filler step places nothing
# under a hard blockage. The partition's only other placement blockage, the corridor's, is soft
# and stays.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted == 0} {
    utl::error FLW 425 "found no pin edge screen blockages to lift before the fill step"
}
utl::info FLW 426 "lifted $lifted pin edge screen blockages before the fill step"
