# CLOCK LAYERS
# The tree is estimated on M5 from the clock tree on, and left free the router took short clock wires down to
# M2, which put the partitions' clock pins 14 to 44 ps later than the tree had aimed (run 45). Clock nets are
# held to M4 and above. With M5 and above, M6 was their only horizontal layer in the north strip, and the
# incremental global route after timing repair had not converged after 55 minutes (run 46).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
