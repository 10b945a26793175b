# SCAN FLOPS
source flow/lib/scan_swap.tcl
