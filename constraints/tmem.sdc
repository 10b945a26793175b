# MODE
# Sign-off names the mode. Without it we are in the flow, which times the func clocks with scan_en free so that
# shift paths get their hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCKS
set clk_period 1000
set reg_clk_period 5000
if {$mode eq "shift"} {
    set clk_period 10000
    set reg_clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# The flow repairs hold into the quadrants with 25 ps more. Once routed, hold at their inputs fell 17 ps below
# the global route's, and flat timing read it 9.3 ps below the partitions' views (run 58: -8.6 and -17.9 ps at FF).
if {$mode eq "flow"} {
    set_clock_uncertainty -hold 33 [get_pins u_quadrant*/clk]
}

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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# SCAN SHIFT
# Every port but the register port, the resets and chain 3 counts against clk, which the tester drives in phase
# with reg_clk. Chain 3 holds only reg_clk flops, so its ports count from reg_clk as in func mode. Counted from
# clk, scan_out[3] fell under the register port's crossing bound (run 58: -2.2 ns at SS).
if {$mode eq "shift"} {
    set chain_3_ports {scan_in[3] scan_out[3]}
    set shift_inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![string match reg_* $name] && $name ne "rst_n" && $name ni $chain_3_ports} {
            lappend shift_inputs $port
        }
    }
    set shift_outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![string match reg_* $name] && $name ni $chain_3_ports} {
            lappend shift_outputs $port
        }
    }
    set_input_delay {*}$outside -max 2000 $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max 2000 $shift_outputs
    set_output_delay {*}$outside -min 0 $shift_outputs
    set_input_delay {*}$outside_reg -max 2000 [get_ports {scan_in[3]}]
    set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[3]}]
    set_output_delay {*}$outside_reg -max 2000 [get_ports {scan_out[3]}]
    set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[3]}]
} else {
    # SCAN
    # The flow times scan_en free at the func clock. It changes only between shifts at 100 MHz, so there its tree
    # to every scan flop and clock gate gets the whole cycle rather than driving setup repair.
    set scan_enable_delay 400
    if {$mode eq "flow"} {
        set scan_enable_delay 0
    }
    set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
    if {$mode eq "flow"} {
        # The flow's scan_en counts from clk, so at the reg_clk flops it would be a crossing. Shift mode times
        # these paths with both clocks in phase.
        set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
    }
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    if {$mode eq "flow"} {
        # scan_en spreads to every scan flop and clock gate of the die, a tree that takes about 1.1 ns at SS
        # (run 52: -97.6 ps at 1 GHz with no input delay). It changes only between the modes: it rises a shift
        # period (10 ns) ahead of the first shift edge, and it falls while both resets are asserted, from four
        # cycles before to two cycles after (TMEM interface, Scan). A flop that sees the fall one cycle late takes
        # SI where it would have taken its reset value, and takes its reset value in the cycle after, so two cycles
        # suffice. Both sign-off modes hold scan_en constant, so this exception relaxes no path that sign-off
        # times; it keeps the flow's setup repair off a tree that no mode times at speed. Hold stays at zero cycles.
        set_multicycle_path 2 -setup -from [get_ports scan_en]
        set_multicycle_path 1 -hold -from [get_ports scan_en]
    }

    # The top's chain 3 holds only reg_clk flops, so its ports count from reg_clk.
    set clk_scan_in {}
    set clk_scan_out {}
    for {set chain 0} {$chain < 24} {incr chain} {
        if {$chain != 3} {
            set clk_scan_in [concat $clk_scan_in [get_ports "scan_in\[$chain\]"]]
            set clk_scan_out [concat $clk_scan_out [get_ports "scan_out\[$chain\]"]]
        }
    }
    set_input_delay {*}$outside -max 400 $clk_scan_in
    set_input_delay {*}$outside -min 0 $clk_scan_in
    set_output_delay {*}$outside -max 400 $clk_scan_out
    set_output_delay {*}$outside -min 0 $clk_scan_out
    set_input_delay {*}$outside_reg -max 400 [get_ports {scan_in[3]}]
    set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[3]}]
    set_output_delay {*}$outside_reg -max 400 [get_ports {scan_out[3]}]
    set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[3]}]

    # The tester drives scan_in and samples scan_out only while scan_en is high, in shift mode. With scan_en
    # low every SDFH takes D, and scan_out is not observed, so the paths from scan_in and to scan_out, which
    # cross the die from the east edge to the far quadrant, have no setup requirement at the func clock. Their
    # hold checks stay.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]

    # DESCRIPTORS
    set_input_delay {*}$outside -max 500 [get_ports {desc_valid desc_data*}]
    set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]
    set_output_delay {*}$outside -max 500 [get_ports desc_ready]
    set_output_delay {*}$outside -min 0 [get_ports desc_ready]

    # TENSOR-CORE COMMANDS, READS AND WRITE-BACK
    set tc_inputs [get_ports {tc_cmd_ready tc_rd_q*_ready tc_wb_q*_valid tc_wb_q*_last tc_wb_q*_data*}]
    set tc_outputs [get_ports {tc_cmd_valid tc_cmd_data* tc_rd_q*_valid tc_rd_q*_last tc_rd_q*_data* tc_wb_q*_ready}]
    set_input_delay {*}$outside -max 400 $tc_inputs
    set_input_delay {*}$outside -min 0 $tc_inputs
    set_output_delay {*}$outside -max 400 $tc_outputs
    set_output_delay {*}$outside -min 0 $tc_outputs

    # REGISTER-FILE LOADS
    set rf_outputs [get_ports {rf_ld_q*_valid rf_ld_q*_last rf_ld_q*_tag* rf_ld_q*_data*}]
    set_input_delay {*}$outside -max 450 [get_ports rf_ld_q*_ready]
    set_input_delay {*}$outside -min 0 [get_ports rf_ld_q*_ready]
    set_output_delay {*}$outside -max 450 $rf_outputs
    set_output_delay {*}$outside -min 0 $rf_outputs

    # BARRIER WRITES
    set bar_outputs [get_ports {bar_valid bar_kind bar_addr* bar_data*}]
    set_input_delay {*}$outside -max 550 [get_ports bar_ready]
    set_input_delay {*}$outside -min 0 [get_ports bar_ready]
    set_output_delay {*}$outside -max 550 $bar_outputs
    set_output_delay {*}$outside -min 0 $bar_outputs
}

# REGISTER PORT
# The same 2.0 ns on reg_clk in both modes.
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside_reg -max 2000 $reg_inputs
set_input_delay {*}$outside_reg -min 0 $reg_inputs
set_output_delay {*}$outside_reg -max 2000 $reg_outputs
set_output_delay {*}$outside_reg -min 0 $reg_outputs

# RESETS
# rst_n and reg_rst_n are asynchronous at the pins and reach only the asynchronous clears of the reset
# synchronizers' first two flops. Each keeps its port budget, and its path is bounded to one clk period
# beyond that budget, with no hold check, so a release reaches both flops of every synchronizer within
# a cycle.
set reset_budget [expr {$mode eq "shift" ? 2000 : 400}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside_reg -max 2000 [get_ports reg_rst_n]
set_input_delay {*}$outside_reg -min 0 [get_ports reg_rst_n]
set_max_delay [expr {$reset_budget + 1000}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 3000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSINGS
# reg_req_q is captured by the request synchronizer and ack by the acknowledge synchronizer. Each is bounded to
# one clk period from launch to the first stage.
# The patterns avoid brackets, which sta keeps escaped in a netlist's names and openroad does not.
set request_sync [get_pins {*u_request_sync*stage*0*]*/D}]
set ack_sync [get_pins {*u_ack_sync*stage*0*]*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync

# Write, address and write data stay in their reg_clk registers from before reg_req rises until reg_ack, and
# read_data holds from the access until the next request. Each is sampled only after its qualifier has passed a
# synchronizer, two cycles of the receiving clock later. One clk period keeps the skew between bits well inside
# that.
set request_data [get_cells {*regport*reg_write_q* *regport*reg_addr_q* *regport*reg_wdata_q*}]
set read_data [get_cells *regport*read_data*]
set_max_delay 1000 -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]

# The same crossings carry no hold check, since the two clocks have no phase relation in func mode. Shift drives
# both from one tester clock, but no scan chain changes clock (the reg_clk flops form chain 3 alone) and no
# synchronizer's first stage is in a chain, so a shift never captures a value across the two clocks. The
# crossings therefore keep the same bound in every mode.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from $request_data -to [get_clocks clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
