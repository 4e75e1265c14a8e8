# =============================================================================
# grt_layers.tcl
# Layer capacity for global routing
# =============================================================================

# Set here rather than at the floorplan, because the placer reads the same
# adjustments and would spread the cells for them.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
