# CLOCK TRUNK AND SPINE
# The top's registers lie mostly in the north strip, a line 536 um long. A tree over the whole die clocked them
# 190 ps apart, so the top gets a trunk and a spine of its own: from a buffer at the clk port north through the
# channel beside the issue partition to the die's centre line in the north strip, then a binary tree along the
# strip with three levels of equal wires, which ends in eight taps 67 um apart. Every register and clock gate
# of the strip joins the nearest tap, and the tree builder then builds only the local trees below the taps.
# Registers away from the strip (register port, barrier slice, reset synchronizers) join one more tap on the
# trunk. The partitions' pins are off this net here and are fed by flow/tmem/clock.tcl after the tree.
set block [ord::get_db_block]
set die [$block getDieArea]
set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::spine_buffers 0

proc spine_buffer {block master input x y} {
  set name "clkbuf_spine_$::spine_buffers"
  incr ::spine_buffers
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set strip_y [expr {[$die yMax] - [ord::microns_to_dbu 6.0]}]
set strip_low [expr {[$die yMax] - [ord::microns_to_dbu 16.0]}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set step [ord::microns_to_dbu 60.0]

# SINKS
set strip_sinks {}
set other_sinks {}
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$y >= $strip_low} {
    lappend strip_sinks [list $iterm $x]
  } else {
    lappend other_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
set net [spine_buffer $block $repeater $port_net $port_x [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]]
set y [ord::microns_to_dbu 2.0]
while {$y + $step < $strip_y} {
  set y [expr {$y + $step}]
  set net [spine_buffer $block $repeater $net $port_x $y]
  if {$y > [ord::microns_to_dbu 60.0] && ![info exists other_tap]} {
    set other_tap [spine_buffer $block $repeater $net [expr {$port_x - [ord::microns_to_dbu 2.0]}] $y]
  }
}
set net [spine_buffer $block $repeater $net $centre $strip_y]

# SPINE
set width [expr {[$die xMax] - [$die xMin]}]
set level_nets [list [list $net $centre]]
foreach level {1 2 3} {
  set half [expr {$width / (1 << ($level + 1))}]
  set next {}
  foreach entry $level_nets {
    lassign $entry input x
    foreach side {-1 1} {
      set branch_x [expr {$x + $side * $half}]
      lappend next [list [spine_buffer $block $repeater $input $branch_x $strip_y] $branch_x]
    }
  }
  set level_nets $next
}

# TAPS
set taps {}
foreach sink $strip_sinks {
  lassign $sink iterm x
  set best ""
  foreach entry $level_nets {
    lassign $entry tap tap_x
    if {$best eq "" || abs($tap_x - $x) < $best_distance} {
      set best $tap
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  $iterm connect $best
}
foreach sink $other_sinks {
  $sink connect $other_tap
}
foreach entry $level_nets {
  lappend taps [[lindex $entry 0] getName]
}
lappend taps [$other_tap getName]
set ::trunk_tap [$other_tap getName]
lappend taps [[[$block findBTerm reg_clk] getNet] getName]
detailed_placement

# The tree builder builds local trees below the taps, and the register port's reg_clk tree, only. Gated nets are left out: each split gate clocks at
# most 16 registers nearby and drives them itself.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets {$taps}"
utl::info FLW 980 "Clock spine: [llength $strip_sinks] strip sinks on 8 taps, [llength $other_sinks] on the trunk tap"
