# CLOCK LAYERS
# The tree is estimated on M5 from the clock tree on, and left free the router took short clock wires down to
# M2, which put the partitions' clock pins 14 to 44 ps later than the tree had aimed (run 45). Clock nets are
# held to M5 and above. Held to M4 and above, or left free, they put the strip's registers up to 69 ps apart
# in the global route's parasitics (runs 47 and 48).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
