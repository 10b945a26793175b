# DETOUR REPEATERS
# The partitions block M1 to M6 and the top's highest signal layer, M7, runs north to south, so a net that crosses a
# partition east to west must run through the north or the south strip. Placement sees it as a straight line over
# the partition and buffers it in the channels on either side, and the global route then finds it two to three
# times as long, on M2 and M3 (run 59: 85 slew misses, up to 908 ps on scan_in[20]; wire6263 to wire6262 took
# 290 um and 50 fF). Every such net gets repeaters along its routed path, at most 80 um apart, and the top is
# routed again.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set spacing [ord::microns_to_dbu 80.0]
set margin [ord::microns_to_dbu 20.0]
set core [$block getCoreArea]

# PARTITIONS AND STRIPS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set partition_y0 [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set partition_y1 [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
set south_y [expr {([$core yMin] + $partition_y0) / 2}]
set north_y [expr {($partition_y1 + [$core yMax]) / 2}]

proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

# A partition lies wholly between x0 and x1, and both ends are below its north edge and above its south edge
proc crosses {partitions x0 x1 y0 y1} {
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  foreach box $partitions {
    if {[$box xMin] >= $low && [$box xMax] <= $high && min($y0, $y1) > [$box yMin] && max($y0, $y1) < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc spans {partitions x0 x1} {
  foreach box $partitions {
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      return 1
    }
  }
  return 0
}

# Point at a distance along the path x0,y0 to x0,strip to x1,strip to x1,y1
proc path_point {x0 y0 x1 y1 strip distance} {
  set first [expr {abs($strip - $y0)}]
  set second [expr {abs($x1 - $x0)}]
  if {$distance <= $first} {
    return [list $x0 [expr {$y0 + ($strip > $y0 ? $distance : -$distance)}]]
  }
  set distance [expr {$distance - $first}]
  if {$distance <= $second} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $strip]
  }
  set distance [expr {$distance - $second}]
  return [list $x1 [expr {$strip + ($y1 > $strip ? $distance : -$distance)}]]
}

# NETS TO REPEAT
set candidates {}
set spread 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend sinks $bterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  if {[string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set sink_x0 [tcl::mathfunc::min {*}$xs]
  set sink_x1 [tcl::mathfunc::max {*}$xs]
  set sink_x [expr {($sink_x0 + $sink_x1) / 2}]
  set sink_y [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]
  if {![crosses $partitions $driver_x $sink_x $driver_y $sink_y]} {
    continue
  }
  # Sinks on both sides of a partition would need a tree of repeaters
  if {[spans $partitions $sink_x0 $sink_x1]} {
    incr spread
    continue
  }
  set north [expr {2 * $north_y - $driver_y - $sink_y}]
  set south [expr {$driver_y + $sink_y - 2 * $south_y}]
  set strip [expr {$north <= $south ? $north_y : $south_y}]
  set length [expr {min($north, $south) + abs($sink_x - $driver_x)}]
  if {$length < $spacing + $margin} {
    continue
  }
  lappend candidates [list $net $driver_x $driver_y $sink_x $sink_y $strip $length]
}
utl::info FLW 971 "[llength $candidates] nets cross a partition and are repeated, $spread with sinks on both sides left"

# REPEATERS
set count 0
foreach candidate $candidates {
  lassign $candidate net driver_x driver_y sink_x sink_y strip length
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend ports $bterm
    }
  }
  set stages [expr {int(ceil(double($length) / $spacing))}]
  # A net that drives an output port keeps its name and the port, since a netlist would join a net of the port's
  # name to the port. Its driver moves to the chain's first net instead, and the last repeater drives the net.
  set input $net
  set last ""
  if {[llength $ports] > 0} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      continue
    }
    set input [odb::dbNet_create $block "detour_${count}_in"]
    $driver disconnect
    $driver connect $input
    set last $net
  }
  for {set stage 1} {$stage < $stages} {incr stage} {
    lassign [path_point $driver_x $driver_y $sink_x $sink_y $strip [expr {$length * $stage / $stages}]] x y
    set name "detour_$count"
    incr count
    set buffer [odb::dbInst_create $block $repeater $name]
    [$buffer findITerm A] connect $input
    if {$stage == $stages - 1 && $last ne ""} {
      set output $last
    } else {
      set output [odb::dbNet_create $block "${name}_out"]
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$repeater getWidth]))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - [$repeater getHeight]))}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  if {$last eq ""} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input
    }
  }
}
utl::info FLW 972 "$count detour repeaters added"

# ROUTE AGAIN
global_connect
detailed_placement
check_placement -verbose
grt::clear_route_guides
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_detour.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
utl::info FLW 973 "After the detour repeaters: [sta::max_slew_violation_count] slew misses, setup\
  [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
write_guides $::env(RESULTS_DIR)/route.guide
