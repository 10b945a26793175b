set step $::env(HANDOFF_STEP)
set results $::env(HANDOFF_RESULTS)
set view $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)

# POWERED NETLIST
# Every instance with its supply pins, fill and taps included, as a layout-versus-schematic check reads it.
if {$step eq "netlist"} {
  read_db $results/6_final.odb
  write_verilog -include_pwr_gnd ${view}_powered.v
  exit
}

# LIBRARIES AND DATABASE
# Liberty is written one corner a session, as the partitions' views are, and the SDC at the slow corner.
set corner [expr {$step eq "liberty" ? $::env(HANDOFF_CORNER) : "slow"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1

# LIBERTY OF ONE CORNER
# The SDC is read in func mode without its driving cells, because write_timing_model would count the clock
# port's driver into every arc.
if {$step eq "liberty"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::SIGNOFF_MODE func
  read_sdc $::env(FLOW_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  read_spef $results/6_final.spef
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${view}_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
  }
  exit
}

# SDC OF ONE MODE
# The committed SDC counts its port delays from the register whose clock arrival is nearest the mean, which a
# procedure of the sign-off tool finds on the routed database. The hand-off copy names that register's clock
# pin instead, so that it reads without the tool, and fixes the mode in its first line.
set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
read_spef $results/6_final.spef
read_sdc $::env(FLOW_SDC)

set reference {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict set reference $clock $pin
}

set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
if {![regsub -line -all {^source \S*/sdc\.tcl\n} $text {} text]} {
  utl::error FLW 970 "$::env(FLOW_SDC) does not source the sign-off procedures as expected"
}

set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
foreach {call clock} $calls {
  if {[dict exists $reference $clock]} {
    # Brackets in a register's name are escaped, since other tools read them in a pattern as a character class.
    set pin [string map {[ \\[ ] \\]} [dict get $reference $clock]]
    if {[llength [get_pins -quiet $pin]] != 1} {
      utl::error FLW 971 "Reference pin $pin of $clock does not name exactly one pin"
    }
    set replacement "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  } else {
    set replacement "\[list -clock $clock\]"
  }
  set text [string map [list $call $replacement] $text]
  utl::info FLW 972 "$mode: port delays on $clock count from [expr {[dict exists $reference $clock] ? $pin : {the clock edge}}]"
}
if {[string match *at_mean_arrival* $text]} {
  utl::error FLW 973 "$::env(FLOW_SDC) calls at_mean_arrival in a form that the hand-off cannot resolve"
}

set channel [open ${view}_$mode.sdc w]
puts $channel "set ::SIGNOFF_MODE $mode"
puts -nonewline $channel $text
close $channel
