# Metal2 and Metal3 carry the cells' pins and most local wiring, so they are
# held back most. The top routes on every layer up to TopMetal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
set_routing_layers -signal Metal2-TopMetal2
