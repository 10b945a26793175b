# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing_helper -setup

# SUPPLIES OF NEW BUFFERS
global_connect
