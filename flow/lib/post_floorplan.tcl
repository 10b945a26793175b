# COMMITTED SDC
# Every later stage reads the committed SDC rather than write_sdc's copy, which drops a cell list after -from
# (it writes 'set_max_delay -from \ -to ...') and cannot be read back.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(FLOW_SDC) $output_file
}

# SCAN FLOPS
source flow/lib/scan_swap.tcl
