# LAYERS
# Signals go up to TopMetal1; TopMetal2 holds the power straps alone.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 keeps 60% of its tracks. The 65% held back elsewhere buys detailed
# routing speed where Metal2 crowds, but the top routes in under a minute.
# The column beside the relabel macros' pins was one track short at 65%
# (run 009), and again at 50% at the south-east corner of the lower macro
# while detailed routing had free tracks there (run 014).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3-Metal4 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Metal5 carries the top's east-west nets over the partitions, where no cell
# pin needs room, so little of it is held back (run 010: one track short
# over the south-east corner of u_part1 at 0.15).
set_global_routing_layer_adjustment Metal5 0.05

set top_routing_layer TopMetal1

# REPAIR
# No repair on global routes: the hold buffers that it put on the
# timestamp inputs landed in the 10 um north margin and overflowed it
# (1,177 tracks). The few hold misses left are closed in the ECO on
# extracted wires.
set repair_on_global_routes 0
