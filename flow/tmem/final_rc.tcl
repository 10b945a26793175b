# FINAL REPORT OF THE TOP
# The cuts take their resistance as in every level (flow/lib/cut_resistance.tcl). The platform gives M8 and M9,
# which carry the top's supply straps, no resistance, and the final report's drop analysis then stops
# (PSM-0021, run 42). They take the per-micron resistance of the kit's extraction rules, with M7's capacitance.
source flow/lib/cut_resistance.tcl
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# The clock tree's buffers and nets are do-not-touch from the tree stage on (flow/tmem/clock.tcl), and the final
# report's global_connect skips do-not-touch cells, so 952 of their supply pins were on no net in sign-off
# (run 42). Nothing is repaired after this stage, so the mark is taken off before the connection.
set untouched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr untouched
  }
}
utl::info FLW 960 "$untouched do-not-touch cells released before the supplies are connected"
