# Global routing holds back GRT_LAYER_ADJUSTMENT of each routing layer's tracks for detailed
# routing's vias and pin access; the platform holds back 25%.
if {[info exists ::env(GRT_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(GRT_LAYER_ADJUSTMENT)
}
