# htf_sector routing settings, for the global and detailed route

# Global routes leave a quarter of each layer's tracks to the detailed
# router, as the platform does.
set_global_routing_layer_adjustment M2-M6 0.25
