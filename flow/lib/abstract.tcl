# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The views come from the routed database. VIEW_STAGE=grt writes them from the globally routed one instead, so
# that the top can start before its partitions are routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $::env(RESULTS_DIR)/[dict get {final 6_final.odb grt 5_1_grt.odb} $stage]

# The views are written from the SDC without its driving cells, because write_timing_model would count the clock
# port's driver into every arc. The tree is built, so the port delays count from the mean clock arrival.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# PARASITICS
if {$stage eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source flow/lib/rc.tcl
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.lib

# PORT REGISTER INSERTION
# The top aims each partition's clock pin so that the partition's port registers are clocked with its own, so
# the mean clock latency of the registers that the data ports reach is written beside the view, in ns.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|rst_n)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach inst [concat [sta::get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
    [sta::get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
set sum 0.0
set count 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
}
if {$count == 0} {
  utl::error FLW 990 "No port registers found for the insertion of $::env(DESIGN_NAME) at $corner"
}
set insertion [expr {$sum / $count * 1e9}]
set channel [open $view.insertion w]
puts $channel [format %.4f $insertion]
close $channel
utl::info FLW 991 "$count port registers, mean clock latency [format %.1f [expr {$insertion * 1000}]] ps at $corner"

# ABSTRACT
# Only routing and cut layers are kept in the abstract's obstructions. The threshold implants change with every
# threshold swap on the routed database and mean nothing to the top, which would otherwise carry a stale copy.
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set tech [ord::get_db_tech]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obs 0
  set keep_layer 1
  set dropped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep_layer 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
      set keep_layer [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
      if {!$keep_layer} {
        dict set dropped $name 1
      }
    }
    if {$in_obs && !$keep_layer} {
      continue
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  utl::info FLW 992 "Obstructions dropped from the abstract on [join [lsort [dict keys $dropped]] {, }]"
}
