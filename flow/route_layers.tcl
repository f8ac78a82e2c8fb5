# capacity kept back for detailed routing, by layer: the lower layers carry
# the pin access, M6 and M7 mostly long straight runs across the macros
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
