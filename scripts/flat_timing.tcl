set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [expr {[info exists ::env(FLAT_INPUTS)] ? $::env(FLAT_INPUTS) : "build/signoff"}]
set partitions {u_quadrant0 tmem_quadrant u_quadrant1 tmem_quadrant u_quadrant2 tmem_quadrant u_quadrant3 tmem_quadrant
  u_issue tmem_issue}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# INPUTS
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The cell libraries of the platform's corner lists. The kit also holds a later SIMPLE_RVT_FF, which they leave out.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$suffix
  }
}
lappend libs $nldm/fakeram_256x128.lib $nldm/fakeregfile_64x64.lib
set files $libs
foreach level {tmem_quadrant tmem_issue tmem} {
  lappend files $inputs/$level/layout/final.v $inputs/$level/parasitics/$corner.spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# A clock gate held open by case analysis (SE at 1 in shift) passes no rising edge in OpenSTA, because the
# condition on its falling-only arc disables the default arc. The SEQ libraries are read from copies without
# that condition, so the registers behind the gates stay clocked.
set folder build/ownchecks/liberty/${mode}_$corner
file mkdir $folder
set mended {}
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $folder/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  lappend mended $lib
}

# LINK
# The kit's cell libraries warn about timing groups on output ports, thousands of lines that hide the report.
suppress_msg 1212
foreach lib $mended {
  read_liberty $lib
}
foreach level {tmem_quadrant tmem_issue tmem} {
  read_verilog $inputs/$level/layout/final.v
}
if {[catch {link_design -no_black_boxes tmem} message] || ![sta::network_is_linked]} {
  fail "tmem did not link without black boxes $message"
}

# Each partition copy must be linked through its netlist, never as a black box or as a Liberty view.
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked as the module $module"
  }
}
set unlinked 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[$cell liberty_cell] eq "NULL"} {
    incr unlinked
    puts "unlinked: [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {$unlinked} {
  fail "$unlinked of $leaves leaf instances have no Liberty cell"
}

# PARASITICS
read_spef $inputs/tmem/parasitics/$corner.spef
foreach {instance module} $partitions {
  read_spef -path $instance $inputs/$module/parasitics/$corner.spef
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
with_output_to_variable warnings { read_sdc constraints/tmem.sdc }
puts -nonewline $warnings

# A pattern written for the flow's database can miss the escaped names of the netlist read here, and the
# exception it carries then falls away without an error.
set problems {}
if {[regexp {Warning} $warnings]} {
  lappend problems "the constraints do not read cleanly on the flat netlist: [lindex [split $warnings "\n"] 0]"
}

# The banks and queue memories have only a typical view. Their partitions' own constraints give them 10%,
# which the top's constraints cannot name, since the top holds no memory of its own.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_propagated_clock [all_clocks]

# ANNOTATION
# A top input that drives nothing, and a cell output on no net or on a net with no other pin or port (the clock
# tree's dummy loads, clkload*), have no net in the SPEF and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ +(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {($pin eq "" && $pins == 0) || ($pin ne "" && $pins <= 1)} {
    incr unloaded
    continue
  }
  lappend missing $name
}
puts "unannotated drivers that load nothing: $unloaded"
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count"
}
if {[llength $missing]} {
  lappend problems "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
} else {
  puts "annotation: every loaded driver annotated"
}

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pin} -digits 1

# Paths that enter or leave a partition copy.
set boundary [get_pins -of_objects [get_cells {u_quadrant* u_issue}]]
report_checks -path_delay max -through $boundary -fields {slew cap input_pin} -digits 1
report_checks -path_delay min -through $boundary -fields {slew cap input_pin} -digits 1
set boundary_setup [get_property [lindex [find_timing_paths -path_delay max -through $boundary] 0] slack]
set boundary_hold [get_property [lindex [find_timing_paths -path_delay min -through $boundary] 0] slack]

# The constraints count port delays from the mean clock arrival over every register of the session, which here
# takes in the partitions' registers and macros too. Both means are printed, since the budgets of the top alone
# count from its own registers.
set all_registers {}
set top_registers {}
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e9 || abs($late) > 1e9} {
    incr unclocked
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  lappend all_registers $latency
  if {![regexp {^(u_quadrant\d|u_issue)/} [get_full_name $pin]]} {
    lappend top_registers $latency
  }
}
set mean_all [expr {[tcl::mathop::+ {*}$all_registers] / [llength $all_registers]}]
set mean_top [expr {[tcl::mathop::+ {*}$top_registers] / [llength $top_registers]}]
if {$unclocked} {
  lappend problems "$unclocked register clock pins of clk have no rising clock arrival"
}

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "FIGURE %s %s setup_ps %.1f setup_tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f boundary_setup_ps %.1f\
  boundary_hold_ps %.1f clk_mean_all_ps %.1f clk_mean_top_ps %.1f leaves %d" $mode $corner $setup $setup_tns $hold \
  $hold_tns $boundary_setup $boundary_hold $mean_all $mean_top $leaves]
if {$setup < 0 || $hold < 0} {
  lappend problems [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "PASS $mode $corner"
