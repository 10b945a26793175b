source flow/lib/pins.tcl

set banks [macros_of fakeram_256x128]
set die [[ord::get_db_block] getDieArea]
set middle [expr {[dbu_to_um [expr {([$die xMin] + [$die xMax]) / 2}]]}]

# CONTROL PINS
# Handshakes, broadcast, reports, clock, reset and scan share the middle of the edge, with clk at the centre
# where the top's tree reaches every partition.
set west_control [port_bits {scan_in* scan_en error_clear* error_flags* done_tag* done_kind done_valid \
  credit_load credit_mma bcast_tag* bcast_count* bcast_col* bcast_op* bcast_valid}]
set east_control [port_bits {rst_n tc_wb_valid tc_wb_last tc_wb_ready tc_rd_ready tc_rd_valid tc_rd_last \
  rf_ld_ready rf_ld_valid rf_ld_last rf_ld_tag* scan_out*}]
set control [concat $west_control [port_bits clk] $east_control]
set control_width [expr {[llength $control] * 0.12}]
set control_west [expr {$middle - [llength $west_control] * 0.12 - 0.06}]
set control_east [expr {$control_west + $control_width}]
place_edge_pins $control north $control_west $control_east {M3 M5}

# DATA PINS
# Bank m carries bits [32m+31:32m] of every beat, one bit of each port in turn. Its pins lie over its own column,
# clear of the control group.
foreach bank $banks {
  set index [macro_index $bank]
  set pins {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
    lappend pins "tc_wb_data\[$bit\]" "tc_rd_data\[$bit\]" "rf_ld_data\[$bit\]"
  }

  # The column runs from the east edge of the bank column to its west, or from the die edge, to its own bank's
  # east edge.
  lassign [inst_box $bank] x0 y0 x1 y1
  set column_west [dbu_to_um [$die xMin]]
  foreach other $banks {
    set other_east [lindex [inst_box $other] 2]
    if {$other_east < $x0 && $other_east > $column_west} {
      set column_west $other_east
    }
  }
  set half [expr {($x1 - $column_west) / 2}]
  if {$index % 2 == 0} {
    set from $column_west
    set to [expr {$column_west + $half}]
  } else {
    set from [expr {$column_west + $half}]
    set to $x1
  }
  if {$from < $control_east && $to > $control_west} {
    if {$from < $control_west} {
      set to [expr {$control_west - 0.2}]
    } else {
      set from [expr {$control_east + 0.2}]
    }
  }
  place_edge_pins $pins north $from $to {M3 M5}
}
