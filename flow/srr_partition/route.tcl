# LAYERS
# Signals stay on Metal1 to Metal4, Metal1 only to reach the cells' pins.
# Metal5 holds the grid straps alone, and the top crosses the partition on
# it: the top's south strip is too thin for the 260 to 460 nets that run
# east-west between the partitions and the middle channel.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Capacity held back from global routing, most on Metal2 where pin access
# crowds, so that detailed routing finds room. With no Metal5, Metal3 takes
# all the east-west wiring and keeps most of its tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3-Metal4 0.15

set top_routing_layer Metal4

# REPAIR
set repair_on_global_routes 1
