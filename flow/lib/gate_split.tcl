# CLOCK GATE SPLIT
# A clock gate that drives registers across a large area needs a tree of its own below it, which clocks the gate
# much earlier than its registers and takes that time from its enable path. Each gate with more than
# GATE_SPLIT_SINKS registers is copied so that every copy drives one compact group of them, the groups found by
# halving the registers' box along its longer side. Each copy stands at its group's centre and takes the same
# clock, enable and test enable.
set block [ord::get_db_block]
set limit $::env(GATE_SPLIT_SINKS)

proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set location [[$iterm getInst] getLocation]
      lappend sinks [list $iterm {*}$location]
    }
  }
  set groups [split_groups $sinks $limit]
  if {[llength $groups] == 1} {
    continue
  }

  set width [[$gate getMaster] getWidth]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation [expr {$x - $width / 2}] $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$index"]
    [$copy findITerm GCLK] connect $net
    foreach sink [lindex $groups $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre [lindex $groups $index]] x y
    $copy setLocation [expr {$x - $width / 2}] $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement
utl::info FLW 945 "[llength $gates] clock gates, $copies copies added to keep each gate within $limit registers"
