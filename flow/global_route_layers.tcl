# Global routing holds back GRT_LAYER_ADJUSTMENT of each routing layer's tracks for detailed
# routing's vias and pin access; the platform holds back 25%.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(GRT_LAYER_ADJUSTMENT)
}

# GRT_CLOCK_LAYERS, as MIN-MAX, widens or narrows the layers of the clock nets above the leaves
# from what the floorplan set (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER).
if {[info exists ::env(GRT_CLOCK_LAYERS)]} {
    set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
}
