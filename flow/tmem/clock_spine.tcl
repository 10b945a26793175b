# CLOCK TRUNK AND SPINE
# The top's registers lie mostly in the north strip, a line 536 um long. A tree over the whole die clocked them
# 190 ps apart, so the top gets a trunk and a spine of its own: from a buffer at the clk port north through the
# channel beside the issue partition to the die's centre line in the north strip, then a binary tree along the
# strip with three levels of equal, repeated wires, which ends in eight taps 67 um apart. Every register and clock gate
# of the strip joins the nearest tap, and the tree builder then builds only the local trees below the taps.
# Registers away from the strip (register port, barrier slice, reset synchronizers) join regional taps fed from
# the trunk. The partitions' pins are off this net here and are fed by flow/tmem/clock.tcl after the tree.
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

# Port that a clock net comes from, through buffers, inverters and clock gates
proc clock_source_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_source_port [$input getNet]]
      }
    }
  }
  return ""
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set strip_y [expr {[$die yMax] - [ord::microns_to_dbu 6.0]}]
# Registers in the channels' north ends join the strip too. With the bound 16 um below the die's edge, six
# register-port flops at y = 187 um joined a regional tap 186 um south of them (run 58: 204 ps of clock slew).
set strip_low [expr {[$die yMax] - [ord::microns_to_dbu 24.0]}]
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
set trunk_nodes [list [list $net [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]]]
set y [ord::microns_to_dbu 2.0]
while {$y + $step < $strip_y} {
  set y [expr {$y + $step}]
  set net [spine_buffer $block $repeater $net $port_x $y]
  lappend trunk_nodes [list $net $y]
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
    # Repeaters split each branch into hops of at most 60 um. The level-one branches ran 134 um unbuffered, and
    # at global route the east one took 85 ps at FF against 60 with placement parasitics (run 53).
    set hops [expr {int(ceil(double($half) / $step))}]
    foreach side {-1 1} {
      set branch_net $input
      for {set hop 1} {$hop < $hops} {incr hop} {
        set hop_x [expr {$x + $side * $half * $hop / $hops}]
        set branch_net [spine_buffer $block $repeater $branch_net $hop_x $strip_y]
      }
      set branch_x [expr {$x + $side * $half}]
      lappend next [list [spine_buffer $block $repeater $branch_net $branch_x $strip_y] $branch_x]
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
foreach entry $level_nets {
  lappend taps [[lindex $entry 0] getName]
}

# REGIONAL TAPS
# Registers away from the strip are grouped by the channel or area that holds them (the west channel, each
# channel between partitions, the east channel, the area below the issue partition). Each group gets a tap at
# its centre, fed from the nearest trunk node by repeaters every 60 um. flow/tmem/clock.tcl balances each tap
# against the strip with a delay chain.
set anchors {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set core [$block getCoreArea]
set west [$core xMin]
foreach box $partitions {
  lappend anchors [list [expr {($west + [$box xMin]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  if {[$box yMin] > [ord::microns_to_dbu 40.0]} {
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] / 2}]]
  }
  set west [$box xMax]
}
lappend anchors [list [expr {($west + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set groups [dict create]
foreach iterm $other_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $anchors]} {incr index} {
    lassign [lindex $anchors $index] anchor_x anchor_y
    set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict lappend groups $best [list $iterm $x $y]
}

set ::regional_taps {}
dict for {index members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  set source [lindex $trunk_nodes 0]
  foreach node $trunk_nodes {
    if {abs([lindex $node 1] - $tap_y) < abs([lindex $source 1] - $tap_y)} {
      set source $node
    }
  }
  lassign $source net y
  set x $port_x
  # A feed to another channel runs through the north strip and down that channel, since no wire crosses a
  # partition east to west. Fed across at the trunk node's height, the register port's tap took its repeaters
  # from legalization into the channels and strips and its registers' clock came 163 ps later at FF on the
  # global route than at placement (run 68: hold -205 ps).
  set crossing 0
  foreach box $partitions {
    if {[$box xMin] >= min($x, $tap_x) && [$box xMax] <= max($x, $tap_x)} {
      set crossing 1
    }
  }
  if {$crossing} {
    lassign [lindex $trunk_nodes end] net y
    while {$strip_y - $y > $step} {
      set y [expr {$y + $step}]
      set net [spine_buffer $block $repeater $net $x $y]
    }
    set y $strip_y
    set net [spine_buffer $block $repeater $net $x $y]
  }
  set direction [expr {$tap_x > $x ? 1 : -1}]
  while {abs($tap_x - $x) > $step} {
    set x [expr {$x + $direction * $step}]
    set net [spine_buffer $block $repeater $net $x $y]
  }
  set x $tap_x
  set direction [expr {$tap_y > $y ? 1 : -1}]
  while {abs($tap_y - $y) > $step} {
    set y [expr {$y + $direction * $step}]
    set net [spine_buffer $block $repeater $net $x $y]
  }
  set net [spine_buffer $block $repeater $net $tap_x $tap_y]
  foreach member $members {
    [lindex $member 0] connect $net
  }
  lappend taps [$net getName]
  lappend ::regional_taps [$net getName]
}
lappend taps [[[$block findBTerm reg_clk] getNet] getName]

# CLOCK GATES
# Each split gate clocks at most 16 registers nearby and drives them itself, so a strip gate gets no tree of its
# own, which would clock its registers a buffer later than the free ones on the same tap. The synthesized x1
# gates left their registers' clock slew at up to 560 ps (run 45), so each gate is sized by its load. The
# register port's gated reg_clk nets span the west channel and get a tree below their gates as well.
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} $master -> flavour]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$output getITerms]] - 1}]
  set size [expr {$loads <= 4 ? 2 : ($loads <= 8 ? 3 : 5)}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_$flavour]
  incr sized
  if {[clock_source_port [[$inst findITerm CLK] getNet]] eq "reg_clk"} {
    lappend taps [$output getName]
  }
}
utl::info FLW 981 "$sized clock gates sized by their load"
detailed_placement

# The tree builder builds local trees below the taps, below the register port's gates and the reg_clk tree only.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets {$taps}"
utl::info FLW 980 "Clock spine: [llength $strip_sinks] strip sinks on 8 taps, [llength $other_sinks] on [llength $::regional_taps] regional taps"
