# the overflow is horizontal. With the units bound in the order of the data most of it lay under the channel
# mouths of the macro row, where the overlap-add's pins to its macros cross under the row on M2 and M4. M4 and M6
# hold no cell pins, so they keep a small reserve, and M2 a little less than the platform's 25%
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.22
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05

# the repair after global routing reads this price too
set_opt_config {*}$::env(REPAIR_TOOL_ARGS)
