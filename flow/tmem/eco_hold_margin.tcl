# HOLD MARGIN AT THE ISSUE PARTITION
# The repair on the routed database repairs hold into the issue partition with 12 ps more. Flat timing read the
# issue partition's inputs 12.9 ps below its view (run 90 at FF: u_desc/inner_data[12] to the register file's
# wdata_in[12], -4.5 ps flat against +8.4 ps at desc_data[12] on the view), because flat timing derates the
# partition's own clock and data paths by 5%, early and late, which its view cannot carry. The quadrants' 25 ps
# stand in the SDC's flow mode. This margin stays out of the SDC, since the tree's repair ahead of the global
# route would then buffer the issue partition's inputs too, where run 67's global route overflowed over the
# partition with 866 hold buffers.
set_clock_uncertainty -hold 20 [get_pins u_issue/clk]
