set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set results build/flow/$level/results/asap7/$level/base
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results/6_final.spef"}]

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
if {$level eq "tmem_quadrant"} {
  lappend libs $nldm/fakeram_256x128.lib
} elseif {$level eq "tmem_issue"} {
  lappend libs $nldm/fakeregfile_64x64.lib
} else {
  set view [dict get {SS slow FF fast} $corner]
  foreach partition {tmem_quadrant tmem_issue} {
    lappend libs build/flow/$partition/results/asap7/$partition/base/${partition}_$view.lib
  }
}
foreach file [concat $libs [list $odb $spef constraints/$level.sdc]] {
  if {![file readable $file]} {
    fail "$level $corner: missing $file"
  }
}

# DESIGN
# The kit's cell libraries warn about timing groups on output ports, thousands of lines that hide the report.
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

# A pin's latency is midway between its early and late rising arrivals.
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc row {name values} {
  lassign [spread $values] count least mean most
  return [format "  %-16s %7d %8.1f %8.1f %8.1f %8.1f" $name $count $least $mean $most [expr {$most - $least}]]
}

# PORT PATHS
# Inputs are followed along timed paths, so that scan_en, held by case analysis, does not reach every flop.
set ends {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set ends [get_full_name [get_cells -quiet -of_objects [get_property $end endpoint]]] 1
}
set starts {}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set starts [get_full_name $cell] 1
}

# REPORT
puts "$level $corner, func mode: [file tail $odb], [file tail $spef]"
puts "Latency is the mean of the early and late rising clock arrival at each pin, in ps."
set failed 0
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set all {}
  set ports {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $blocks || [string match ICG* $master]} {
      continue
    }
    set value [latency $pin]
    if {abs($value) > 1e9} {
      incr unclocked
      continue
    }
    lappend all $value
    set instance [get_full_name $cell]
    if {[dict exists $starts $instance] || [dict exists $ends $instance]} {
      lappend ports $value
    }
  }
  puts ""
  puts [format "clock %s, period %.0f ps" $name $period]
  puts [format "  %-16s %7s %8s %8s %8s %8s" group count min mean max skew]
  if {![llength $all]} {
    puts "  no registers"
    continue
  }
  puts [row registers $all]
  if {$unclocked} {
    puts "  FAIL $unclocked register clock pins have no rising arrival of $name"
    incr failed
  }
  if {![llength $ports]} {
    puts "  FAIL no port registers found on $name"
    incr failed
    continue
  }
  puts [row "port registers" $ports]
  lassign [spread $ports] count least mean most
  set off [expr {max($most - $mean, $mean - $least)}]
  set verdict [expr {$off <= $window ? "PASS" : "FAIL"}]
  puts [format "  %s port registers within %.1f ps of their mean: %.1f ps at worst (window max(5%% of period, 30 ps))" \
    $verdict $window $off]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

# MACRO CLOCK PINS
puts ""
puts "macro clock pins"
set macros 0
foreach block $blocks {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $block" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        puts [format "  %-56s %8.1f" [get_full_name $pin] [latency $pin]]
        incr macros
      }
    }
  }
}
if {!$macros} {
  puts "  none"
}

if {$failed} {
  fail "$level $corner: $failed clock checks failed"
}
puts "PASS $level $corner"
