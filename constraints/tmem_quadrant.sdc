# MODE
# Sign-off names the mode. Without it we are in the flow, which times the func clock with scan_en free so that
# shift paths get their hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCK
set clk_period 1000
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at its mode's value. The flow leaves it free.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN SHIFT
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # RESET AND SCAN
    set_input_delay {*}$outside -max 700 [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    # The flow times scan_en free at the func clock. It changes only between shifts at 100 MHz, so there its tree
    # to every scan flop and clock gate gets the whole cycle rather than driving setup repair.
    set scan_enable_delay 500
    if {$mode eq "flow"} {
        set scan_enable_delay 0
    }
    set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$outside -max 500 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 500 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]

    # BROADCAST FROM THE ISSUE PARTITION
    set broadcast [get_ports {bcast_valid bcast_op* bcast_col* bcast_count* bcast_tag*}]
    set_input_delay {*}$outside -max 700 $broadcast
    set_input_delay {*}$outside -min 0 $broadcast

    # CREDITS AND DONE REPORTS TO THE ISSUE PARTITION
    set reports [get_ports {credit_mma credit_load done_valid done_kind done_tag*}]
    set_output_delay {*}$outside -max 700 $reports
    set_output_delay {*}$outside -min 0 $reports

    # ERROR FLAGS TO THE REGISTER PORT
    set_input_delay {*}$outside -max 750 [get_ports error_clear*]
    set_input_delay {*}$outside -min 0 [get_ports error_clear*]
    set_output_delay {*}$outside -max 750 [get_ports error_flags*]
    set_output_delay {*}$outside -min 0 [get_ports error_flags*]

    # TENSOR-CORE READS AND REGISTER LOADS
    # The ready inputs come from the top's slice state and enable the output registers in the same cycle.
    set_input_delay {*}$outside -max 250 [get_ports {tc_rd_ready rf_ld_ready}]
    set_input_delay {*}$outside -min 0 [get_ports {tc_rd_ready rf_ld_ready}]
    set streams [get_ports {tc_rd_valid tc_rd_last tc_rd_data* rf_ld_valid rf_ld_last rf_ld_tag* rf_ld_data*}]
    set_output_delay {*}$outside -max 500 $streams
    set_output_delay {*}$outside -min 0 $streams

    # WRITE-BACK
    set writeback [get_ports {tc_wb_valid tc_wb_last tc_wb_data*}]
    set_input_delay {*}$outside -max 500 $writeback
    set_input_delay {*}$outside -min 0 $writeback
    set_output_delay {*}$outside -max 500 [get_ports tc_wb_ready]
    set_output_delay {*}$outside -min 0 [get_ports tc_wb_ready]
}
