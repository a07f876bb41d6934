# Signal layers
# Capacity adjustments wait for global routing (global_route.tcl), since the
# placer reads them too and would spread cells against a derated grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
