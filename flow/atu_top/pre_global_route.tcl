# Before the top's global route: the layer settings shared with the partition
# (flow/global_route_layers.tcl), and the clock nets' non-default rules taken off.
# The tree builder gives the top's upper clock nets double spacing. Top 29's first global route
# stopped in its first pass with
#   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (528, 496) usage=3615 limit=3300
# at about 301, 283 um, in the reorder buffer 0's fence, where the 128 entries' gated write clocks
# and their tree nets (494 nets span that edge) take the M6 and M7 tracks at twice their width.
# The partition builds its tree without these rules (-apply_ndr none); the top's tree is built
# with them, so they come off here.
source [file join $::env(PROJECT) flow global_route_layers.tcl]

set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "top global route: non-default rule taken off $cleared nets"
