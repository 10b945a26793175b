source flow/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
set west [dbu_to_um [$die xMin]]
set east [dbu_to_um [$die xMax]]
set width [expr {$east - $west}]

# NORTH EDGE
# Broadcast, credits and done reports to the west, descriptors and commands in the middle with clk at the centre,
# status, errors and scan to the east. Bit b of the descriptor and bit b of the command lie side by side.
set reports [port_bits {bcast_valid* bcast_op* bcast_col* bcast_count* bcast_tag* credit_mma* credit_load* \
  done_valid* done_kind* done_tag*}]
set streams [port_bits {desc_valid desc_ready}]
for {set bit 0} {$bit < 96} {incr bit} {
  lappend streams "desc_data\[$bit\]" "tc_cmd_data\[$bit\]"
}
lappend streams {*}[port_bits {clk rst_n}]
for {set bit 96} {$bit < 192} {incr bit} {
  lappend streams "desc_data\[$bit\]" "tc_cmd_data\[$bit\]"
}
lappend streams {*}[port_bits {tc_cmd_valid tc_cmd_ready}]
set registers [port_bits {status_* error_* scan_*}]

set count [expr {[llength $reports] + [llength $streams] + [llength $registers]}]
set slot [expr {$width / $count}]
set reports_east [expr {$west + [llength $reports] * $slot}]
set streams_east [expr {$reports_east + [llength $streams] * $slot}]
place_edge_pins $reports north $west $reports_east {M3 M5}
place_edge_pins $streams north $reports_east $streams_east {M3 M5}
place_edge_pins $registers north $streams_east $east {M3 M5}

# SOUTH EDGE
# Barrier writes leave through the south edge, data and address bit by bit.
set barrier [port_bits {bar_valid bar_ready bar_kind}]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend barrier "bar_addr\[$bit\]" "bar_data\[$bit\]"
}
place_edge_pins $barrier south [expr {$west + 0.5}] [expr {$east - 0.5}] {M3 M5}
