# the overflow is horizontal, in the middle of the band, on gcell edges that cut the grid's M2 to M5 via stacks
# under the M5 straps. M4 and M6 hold no cell pins, so they keep a smaller reserve than the platform's 25%
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
