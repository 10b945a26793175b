# FUNC MODE
# The flow times scan_en free, so the SDC is read again in func mode, which holds it at 0.
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# WORST PATHS
# Depth counts logic cells, and leaves out buffers, inverters, flops, clock gates and macros.
set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set summary_file $::env(REPORTS_DIR)/3_placed_summary.txt

proc logic_depth {path_end} {
  set depth 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq $previous} {
      continue
    }
    set previous $inst
    set cell [[$inst cell] liberty_cell]
    if {$cell eq "NULL" || [$cell is_buffer] || [$cell is_inverter] || [regexp {^(SDF|DFF|ICG|fake)} [get_name $cell]]} {
      continue
    }
    incr depth
  }
  return $depth
}

set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -corner slow]
set stream [open $report_file w]
puts $stream [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end $paths {
  puts $stream [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] [logic_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $stream ""
close $stream
report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} -format full_clock_expanded \
  >> $report_file

# CELL COUNTS
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set stream [open $summary_file w]
puts $stream "cells $cells"
puts $stream "cell_area_um2 [format %.1f $area]"
puts $stream "wns_ps [format %.1f [worst_slack -max]]"
puts $stream "tns_ps [format %.1f [total_negative_slack -max]]"
close $stream
utl::info FLW 930 "Placed: [exec cat $summary_file]"

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
