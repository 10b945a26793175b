# PARTITION CLOCK FEED
# The partitions' clock pins are taken off the tree before it is built. Each gets a chain of its own from a
# buffer at the clk port, north through the channel beside the issue partition and along the north strip, so
# that it is clocked earlier than the top's registers by its own insertion delay (the mean clock latency of its
# port registers, measured on the routed partition). The top's register tree is then held back by a delay chain at its
# root, so that the top's port registers and the partitions' registers are clocked together. Latencies are
# measured with placement parasitics at the slow and the fast corner, and each chain's length is chosen for the
# smaller of the two corners' skews, since the top captures from the partitions at the fast corner.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::spacing [ord::microns_to_dbu 60.0]
set ::clock_buffers 0

proc add_buffer {block master input x y} {
  set name "clkbuf_feed_$::clock_buffers"
  incr ::clock_buffers
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Clock arrival at a partition's port registers behind its pin, at one corner (slow or fast): the mean that the
# view stage measured on the routed partition and wrote beside its Liberty file.
proc insertion_delay {master {corner slow}} {
  foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
    if {[file tail $lib] ne "${master}_${corner}.lib"} {
      continue
    }
    set path [file rootname $lib].insertion
    if {![file exists $path]} {
      utl::error FLW 970 "No insertion for $master at $corner: $path is missing"
    }
    set channel [open $path]
    set value [string trim [read $channel]]
    close $channel
    return [expr {$value * 1000.0}]
  }
  utl::error FLW 969 "No $corner view of $master"
}

proc arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc register_mean {{corner slow}} {
  set latencies [::clock_arrival::latencies {tmem_quadrant tmem_issue}]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$sum / $count * 1e12}]
}

# Chain from the feed root to one pin: north to the strip, then along it, a repeater every 60 um.
proc feed_chain {block master root_net from_x from_y pin} {
  lassign [$pin getAvgXY] found to_x to_y
  set strip_y [expr {$to_y + [ord::microns_to_dbu 2.0]}]
  set net $root_net
  set x $from_x
  set y $from_y
  while {$y + $::spacing < $strip_y} {
    set y [expr {$y + $::spacing}]
    set net [add_buffer $block $master $net $x $y]
  }
  # A corner buffer at the channel's mouth, so that no hop turns: the last hop up the channel and the first along
  # the strip each run in one direction. Without it the hop from the channel's last repeater to the strip's first
  # ran 60 um east and 14 um north, and its route took a 280 um detour over M5 to M7 (run 52, 108 ps at FF
  # against about 27 for a straight hop).
  if {$y != $strip_y && abs($to_x - $x) > $::spacing} {
    set y $strip_y
    set net [add_buffer $block $master $net $x $y]
  }
  set step [expr {$to_x > $x ? $::spacing : -$::spacing}]
  while {abs($to_x - $x) > $::spacing} {
    set x [expr {$x + $step}]
    set net [add_buffer $block $master $net $x $strip_y]
  }
  set net [add_buffer $block $master $net $to_x $strip_y]
  $pin connect $net
}

proc delay_chain {block master input count x y} {
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer $block $master $net $x $y]
  }
  return $net
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]

# The register tree's root is the one load of the port net.
set tree_root [lindex [$port_net getITerms] 0]
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 971 "The clk port drives [llength [$port_net getITerms]] pins, expected the tree's root alone"
}

# PARTITION CHAINS
set feed_root [add_buffer $block $repeater $port_net $port_x $port_y]
set partitions {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set head [odb::dbNet_create $block "clk_feed_${inst_name}"]
  $head setSigType CLOCK
  set first [odb::dbInst_create $block $repeater "clkbuf_head_${inst_name}"]
  [$first findITerm A] connect $feed_root
  [$first findITerm Y] connect $head
  $first setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 1.0]}]
  $first setPlacementStatus PLACED
  feed_chain $block $repeater $head $port_x $port_y $pin
  lappend partitions [list $inst_name $pin $first [insertion_delay [[$inst getMaster] getName]]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLONED SPINE BUFFERS
# The tree builder's clock-net repair may clone a spine buffer and hang part of its loads on the clone, which
# stays on the buffer's input net. A regional tap's delay chain, added below ahead of the buffer, would then miss
# those loads (run 28: clone_1_clkbuf_spine_19, 230 ps early). Each clone's loads go back to its original.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(clkbuf_spine_[0-9]+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 978 "No original $original_name for [$inst getName]"
  }
  set target [[$original findITerm Y] getNet]
  set output [[$inst findITerm Y] getNet]
  set moved 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  utl::info FLW 979 "[$inst getName]: $moved loads back on $original_name"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

# REGIONAL TAPS
# The registers away from the strip hang on regional taps fed from the trunk, fewer levels from the root than
# the strip's, and each tap gets a delay chain ahead of it to match the strip.
proc under_net {net target} {
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[$net getName] eq $target} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Mean slow latency of the registers below one tap, and of those below no regional tap
proc tap_means {block tap} {
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies {tmem_quadrant tmem_issue}] clk]
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} $latencies {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set side -1
    if {$net ne "NULL" && [under_net $net $tap]} {
      set side 0
    } elseif {$net ne "NULL"} {
      set side 1
      foreach other $::regional_taps {
        if {[under_net $net $other]} {
          set side -1
        }
      }
    }
    if {$side >= 0} {
      lset sums $side [expr {[lindex $sums $side] + [dict get $corners slow]}]
      lset counts $side [expr {[lindex $counts $side] + 1}]
    }
  }
  return [list [expr {[lindex $sums 0] / max(1, [lindex $counts 0]) * 1e12}] \
    [expr {[lindex $sums 1] / max(1, [lindex $counts 1]) * 1e12}] [lindex $counts 0]]
}

# Each chain is added in two steps, the second from a new measurement, since a stage's delay depends on its load.
# The first step stops short and the second rounds, which leaves each tap within half a stage of the strip.
if {[info exists ::regional_taps]} {
  foreach tap $::regional_taps {
    set tap_driver ""
    foreach iterm [[$block findNet $tap] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
      }
    }
    lassign [$tap_driver getLocation] tap_x tap_y
    set total 0
    foreach {stage_delay rounding} {35.0 floor 25.0 round} {
      lassign [tap_means $block $tap] tap_mean strip_mean tap_count
      if {$tap_count == 0} {
        break
      }
      set count [expr {int([tcl::mathfunc::$rounding [expr {($strip_mean - $tap_mean) / $stage_delay}]])}]
      if {$count > 0} {
        set input [[$tap_driver findITerm A] getNet]
        [$tap_driver findITerm A] disconnect
        [$tap_driver findITerm A] connect [delay_chain $block $delay_cell $input $count $tap_x $tap_y]
        detailed_placement
        estimate_parasitics -placement
        incr total $count
      }
    }
    lassign [tap_means $block $tap] tap_mean strip_mean tap_count
    utl::info FLW 976 "Tap $tap: $tap_count registers at [format %.0f $tap_mean] ps, strip at [format %.0f $strip_mean] ps, $total delay stages"
  }
}

# BALANCE
# Each partition's registers are clocked at its pin's arrival plus its insertion delay, at each corner. A delay
# stage adds about 22 ps at the slow corner and the top tree's fast-to-slow ratio of that at the fast corner. For
# each partition the difference k between its own chain and the register tree's is the whole number of stages that
# makes the larger of its two corners' skews against the top's registers smallest. The register tree's chain is
# then as long as the most negative k needs.
proc partition_skews {block entry} {
  lassign $entry inst_name pin first insertion
  set master [[[$block findInst $inst_name] getMaster] getName]
  set pin_name "$inst_name/[[$pin getMTerm] getName]"
  return [list [expr {[arrival $pin_name slow] + $insertion - [register_mean slow]}] \
    [expr {[arrival $pin_name fast] + [insertion_delay $master fast] - [register_mean fast]}]]
}

set stage_slow 22.0
set stage_fast [expr {$stage_slow * [register_mean fast] / [register_mean slow]}]
set offsets {}
foreach entry $partitions {
  set inst_name [lindex $entry 0]
  lassign [partition_skews $block $entry] skew_slow skew_fast
  set best 0
  set best_cost 1e9
  for {set k -40} {$k <= 40} {incr k} {
    set cost [expr {max(abs($skew_slow + $k * $stage_slow), abs($skew_fast + $k * $stage_fast))}]
    if {$cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  dict set offsets $inst_name $best
  utl::info FLW 972 "$inst_name: registers [format %+.0f $skew_slow] ps (slow) and [format %+.0f $skew_fast] ps\
    (fast) from the top's, $best stages against the register tree"
}
set tree_count [expr {max(0, -[tcl::mathfunc::min 0 {*}[dict values $offsets]])}]
foreach entry $partitions {
  lassign $entry inst_name pin first insertion
  set count [expr {[dict get $offsets $inst_name] + $tree_count}]
  if {$count > 0} {
    set input [[$first findITerm A] getNet]
    [$first findITerm A] disconnect
    [$first findITerm A] connect [delay_chain $block $delay_cell $input $count $port_x $port_y]
  }
}
if {$tree_count > 0} {
  $tree_root disconnect
  $tree_root connect [delay_chain $block $delay_cell $port_net $tree_count $port_x $port_y]
}
utl::info FLW 973 "Register tree held back by $tree_count delay stages"
detailed_placement
estimate_parasitics -placement
foreach entry $partitions {
  lassign [partition_skews $block $entry] skew_slow skew_fast
  utl::info FLW 975 "[lindex $entry 0]: registers [format %+.0f $skew_slow] ps (slow) and [format %+.0f $skew_fast] ps\
    (fast) from the top's after the delay"
}

# THE TREE STAYS AS BUILT
# The repairs after the tree must not change it. Without this, the setup repair of run 28 cloned the regional
# tap buffer clkbuf_spine_19 and hung part of its registers on the clone, ahead of the tap's delay chain, so they
# were clocked 230 ps early and their scan links needed 17 hold buffers each; and the slew repair put a buffer
# into the spine. Every net from a clock port through buffers and clock gates to the registers, and every buffer
# or inverter that drives one, is marked do-not-touch, which the database keeps for the later stages. The clock
# gates stay free: the slew repair must buffer their enable nets, which it cannot do before untouchable loads.
set untouched 0
set pending {}
foreach port {clk reg_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  $net setDoNotTouch 1
  incr untouched
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {[regexp {^(BUF|INV)} $master]} {
        $inst setDoNotTouch 1
      }
      continue
    }
    set output ""
    if {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
utl::info FLW 977 "$untouched clock nets and their drivers marked do-not-touch"
