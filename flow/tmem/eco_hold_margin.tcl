# HOLD MARGINS AT THE ISSUE PARTITION
# The repair on the routed database holds the issue partition's paths to more margin than its views show. Flat
# timing read its inputs 12.9 ps below the view at FF (run 90: u_desc/inner_data[12] to the register file's
# wdata_in[12], -4.5 ps flat against +8.4 ps at desc_data[12]), and its outputs 10.6 ps below at SS (run 100:
# u_issue/bar_data[30] to u_bar/spare_data[30], -3.9 ps flat against +6.7 ps), because flat timing derates the
# partition's own clock and data paths, which its view cannot carry. Its inputs get 12 ps more hold uncertainty
# at its clock pin, and its arcs a 10% early derate against the SDC's 5% (about 15 ps on its 302 ps clock to
# bar_data[30] at SS). The quadrants' 25 ps stand in the SDC's flow mode. These margins stay out of the SDC,
# since the tree's repair ahead of the global route would then buffer the issue partition's inputs too, where
# run 67's global route overflowed over the partition with 866 hold buffers.
set_clock_uncertainty -hold 20 [get_pins u_issue/clk]
set_timing_derate -early -cell_delay 0.90 [get_cells u_issue]
