source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Fences serve global placement only. The legalizer must move every repair buffer that global
# placement left inside a fence out of it, and at the top, with 3,600 such buffers in the south
# band, it ran for 45 minutes without a result. Lifted here, the fenced cells stay where global
# placement put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    puts "fence [$region getName] lifted"
    odb::dbRegion_destroy $region
}

# a level's own moves after global placement
if {[info exists ::env(LEVEL_GLOBAL_PLACE_TCL)]} {
    foreach script $::env(LEVEL_GLOBAL_PLACE_TCL) {
        source $script
    }
}
