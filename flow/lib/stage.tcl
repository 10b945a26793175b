source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# COMMITTED SDC
# Every stage reads the committed SDC rather than write_sdc's copy, which drops a cell list after -from
# (it writes 'set_max_delay -from \ -to ...') and cannot be read back.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(FLOW_SDC) $output_file
}

# After the clock tree, port budgets count from the mean clock arrival at the registers, which the SDC finds
# only with this flag set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
