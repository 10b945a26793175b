set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_routing_layers -signal M2-M5 -clock M4-M5
