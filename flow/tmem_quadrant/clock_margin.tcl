# HOLD MARGIN AT THE BANKS
# Sourced by the clock tree stage after it reads the SDC again, ahead of its timing repair. The flow repairs hold
# to 5 ps on its own estimates, and the first routed quadrant (run 21) still missed hold by 4.3 ps at four bank
# data inputs at the fast corner. Here the bank clock pins carry 15 ps more hold uncertainty than the SDC's 8 ps,
# so that the repair leaves that much more at the banks' inputs. Sign-off never sees this margin.
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set_clock_uncertainty -hold 23 [get_pins [get_full_name $bank]/clk]
}
