# Global routing holds back GRT_LAYER_ADJUSTMENT of each routing layer's tracks for detailed
# routing's vias and pin access; the platform holds back 25%.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(GRT_LAYER_ADJUSTMENT)
}
# GRT_LAYER_ADJUSTMENTS, as pairs of a layer and a fraction, then sets single layers apart.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# GRT_CLOCK_LAYERS, as MIN-MAX, widens or narrows the layers of the clock nets above the leaves
# from what the floorplan set (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER).
if {[info exists ::env(GRT_CLOCK_LAYERS)]} {
    set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
}

# GRT_SIGNAL_LAYERS, as MIN-MAX, narrows the layers of every other net
if {[info exists ::env(GRT_SIGNAL_LAYERS)]} {
    set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS)
}

# GRT_ALLOW_CONGESTION = 1 keeps the routes of a run that ends with overflow, so that the database
# can be written and the overflow read on it. The stock stage passes the flag to its first route
# only, and its incremental route then stops with GRT-0116 (partition 16). The incremental routes
# follow timing repair and power recovery, which this flow does not run at global route
# (SKIP_INCREMENTAL_REPAIR = 1, RECOVER_POWER = 0), so they would route nothing and are skipped.
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)
    && [info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            if {$::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
                utl::report "global_route $args skipped: nothing changed since the route"
                return
            }
        }
        if {"-allow_congestion" ni $args} {
            set args [linsert $args 0 -allow_congestion]
        }
        global_route_stock {*}$args
    }
}
