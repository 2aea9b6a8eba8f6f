# GLOBAL ROUTING CAPACITY
# The macros block M1 to M4, so M6 is the only horizontal layer over them, and it carries the 272 pass-through
# wires as well. With 25% held back on every layer, 717 gcells overflowed over the ring's first macro after five
# rounds, and the detours cost 390 ps. M6 and M4 keep 5% and 15% back.
# With 25% held back on M2 and M3 as well, the route of run r06 loaded them most (77.6% and 71.1% of the gcells'
# capacity on average, M7 38.4%), and one round of detailed routing left 39,051 violations, 10,872 of them
# end-of-line keep-outs on M2. From the same clock-tree database, holding back 60% of M2 and 50% of M3 cut their
# demand by 36% and 18%, for 1.8% more wire, still with no overflow after 12 extra rounds.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M4 0.15
