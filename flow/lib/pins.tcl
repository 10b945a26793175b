source flow/lib/floorplan.tcl

# Expand port names and bus patterns, in the order given, into single bits
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {$names eq {}} {
      utl::error FLW 910 "No port matches $pattern"
    }
    lappend bits {*}$names
  }
  return $bits
}

# Track positions of a layer across one edge, less those under supply wires of that layer
proc free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set lower [ord::microns_to_dbu $from]
  set upper [ord::microns_to_dbu $to]

  # A pin at the corner of the die has no room for the router to reach it, so the first and last 0.5 um of
  # every edge stay free.
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 0.5]
  set edge_low [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set edge_high [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set lower [expr {max($lower, $edge_low + $margin)}]
  set upper [expr {min($upper, $edge_high - $margin)}]

  # Supply wires on the layer, widened by one pitch, or by PIN_STRAP_CLEARANCE pitches where a level sets it
  set clearance [expr {[info exists ::env(PIN_STRAP_CLEARANCE)] ? $::env(PIN_STRAP_CLEARANCE) : 1}]
  set pitch [expr {[$layer getPitch] * $clearance}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]]
        }
      }
    }
  }

  set free {}
  foreach position $positions {
    if {$position < $lower || $position > $upper} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spread an ordered list of pins evenly over the free tracks of all given layers along one edge, in the order of
# the tracks' positions, so the pin order holds exactly and a supply strap in the span only moves pins aside.
proc place_edge_pins {pins edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $pins]
  set length 0.3
  set tracks {}
  foreach layer $layers {
    foreach position [free_tracks $layer $edge $from $to] {
      lappend tracks [list $position $layer]
    }
  }
  set tracks [lsort -integer -index 0 $tracks]
  if {$count > [llength $tracks]} {
    utl::error FLW 911 "$count pins for [llength $tracks] free tracks on the $edge edge"
  }
  set step [expr {double([llength $tracks]) / max(1, $count)}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $tracks [expr {int(($i + 0.5) * $step)}]] position layer
    set width [dbu_to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [dbu_to_um $position]
    switch $edge {
      north {set location [list $along [expr {[dbu_to_um [$die yMax]] - $length / 2}]]}
      south {set location [list $along [expr {[dbu_to_um [$die yMin]] + $length / 2}]]}
      east {set location [list [expr {[dbu_to_um [$die xMax]] - $length / 2}] $along]}
      west {set location [list [expr {[dbu_to_um [$die xMin]] + $length / 2}] $along]}
    }
    if {$edge in {north south}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
