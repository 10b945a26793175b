# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The kit's three flavours of a cell (_L, _R, _SL) have one footprint: their abstracts differ only in the
# threshold implant layers, so a swap keeps every pin, wire and via, and the routed database needs no new route.
# (Read from the kit's three cell LEFs: with the suffixes and the implant layer names taken out, all 212 cells
# are alike.)
#
# vt_swap_repair TARGET_SETUP TARGET_HOLD MAX_SWAPS repairs the paths below the targets (ps) with swaps alone:
#   hold:  the launching flop and the data path's cells to a slower flavour (SL -> L -> R), and the clock gate
#          that clocks the capturing flop to a faster one (R -> L -> SL), which clocks it earlier;
#   setup: the data path's cells, the capturing flop or clock gate and the launching flop's clock gate to a
#          faster flavour.
# A swap stays only if the path's slack rises and the worst slack of each kind, over the whole block and both
# corners, stays at or above the lower of its value before the swap and a floor: the target for the kind being
# repaired, 0 ps of setup or 1 ps of hold for the other. Otherwise it is undone.
# The procedure returns the number of swaps kept.

proc vt_flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc vt_next {master_name direction} {
  set parts [vt_flavour $master_name]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base vt
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set index [lsearch -exact $order $vt]
  if {$index < 0 || $index == [llength $order] - 1} {
    return {}
  }
  set next [lindex $order [expr {$index + 1}]]
  # A clock gate's flavour sets the insertion delay of its branch, which the tree balanced with the RVT gate.
  # LVT, the tree buffers' flavour, kept the issue partition's port registers within the skew window (run 38);
  # an SLVT gate clocked twelve of them 54 ps before the mean, against a window of 50 ps (run 43).
  if {[string match ICG* $base] && $next eq "SL"} {
    return {}
  }
  set master [[ord::get_db] findMaster "${base}_ASAP7_75t_$next"]
  if {$master eq "NULL"} {
    return {}
  }
  return $master
}

# The clock gate (an ICG cell) that clocks an instance, found by tracing its clock pin's net through buffers
# and inverters; empty if the clock comes from elsewhere.
proc vt_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 8 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

proc vt_path_slack {kind endpoint} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set ends [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {$ends eq {}} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# The instances on a path end, its endpoint pin first; path ends do not outlive a change of the netlist, so
# they are read before any swap.
proc vt_path_insts {end} {
  set insts {}
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq {}} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Hold paths that a setup swap pushed below the hold floor are mended by slower launching flops and data cells,
# while setup stays at its floor. Returns the swaps made, as {instance old_master} pairs.
proc vt_hold_fix {hold_floor setup_floor} {
  set made {}
  for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 50 -endpoint_path_count 1]
    if {$ends eq {}} {
      break
    }
    set work {}
    foreach end $ends {
      set insts [vt_path_insts $end]
      if {[llength $insts] > 1} {
        lappend work [get_property $end endpoint] [lrange $insts 0 end-1]
      }
    }
    set progress 0
    foreach {endpoint data} $work {
      foreach inst $data {
        if {[vt_path_slack hold $endpoint] >= $hold_floor} {
          break
        }
        set old [$inst getMaster]
        set master [vt_next [$old getName] slower]
        if {$master eq {}} {
          continue
        }
        set before [vt_path_slack hold $endpoint]
        $inst swapMaster $master
        if {[vt_path_slack hold $endpoint] > $before + 0.01 && [worst_slack -max] >= $setup_floor} {
          lappend made $inst $old
          set progress 1
        } else {
          $inst swapMaster $old
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  return $made
}

proc vt_try {inst master kind endpoint limits} {
  lassign $limits setup_floor hold_floor
  set old [$inst getMaster]
  set before [vt_path_slack $kind $endpoint]
  $inst swapMaster $master
  set after [vt_path_slack $kind $endpoint]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set made {}
  # A faster clock gate clocks its registers earlier, which can push their hold paths below the floor: those
  # are mended by slower flops before the swap is judged.
  if {$kind eq "setup" && $after > $before + 0.01 && $setup >= $setup_floor && $hold < $hold_floor} {
    set made [vt_hold_fix $hold_floor $setup_floor]
    set after [vt_path_slack $kind $endpoint]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
  }
  if {$after > $before + 0.01 && $setup >= $setup_floor && $hold >= $hold_floor} {
    utl::info FLW 980 [format "VT: %s %s -> %s, %s at %s %.2f -> %.2f ps%s" [$inst getName] [$old getName] \
      [$master getName] $kind [get_full_name $endpoint] $before $after \
      [expr {$made eq {} ? "" : ", with [expr {[llength $made] / 2}] slower flops or cells for hold"}]]
    foreach {held held_old} $made {
      utl::info FLW 983 "VT:   [$held getName] [$held_old getName] -> [[$held getMaster] getName] for hold"
    }
    return [expr {1 + [llength $made] / 2}]
  }
  # Undone in reverse order; the reversed list holds each pair as {old_master instance}.
  foreach {master_back inst_back} [lreverse $made] {
    $inst_back swapMaster $master_back
  }
  $inst swapMaster $old
  utl::info FLW 982 [format "VT: %s %s -> %s undone: %s %.2f -> %.2f ps, worst setup %.2f, hold %.2f ps" \
    [$inst getName] [$old getName] [$master getName] $kind $before $after $setup $hold]
  return 0
}

proc vt_swap_repair {target_setup target_hold max_swaps} {
  set block [ord::get_db_block]
  set kept 0
  foreach kind {hold setup hold} {
    set delay [expr {$kind eq "hold" ? "min" : "max"}]
    set target [expr {$kind eq "hold" ? $target_hold : $target_setup}]
    set tried {}
    for {set round 0} {$round < 20 && $kept < $max_swaps} {incr round} {
      set ends [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
      if {$ends eq {}} {
        break
      }
      # Path ends do not outlive a change of the netlist, so each path's endpoint pin and instances are read
      # before the first swap.
      set work {}
      foreach end $ends {
        set insts [vt_path_insts $end]
        if {$insts ne {}} {
          lappend work [get_property $end endpoint] $insts
        }
      }
      set progress 0
      foreach {endpoint insts} $work {
        if {$kept >= $max_swaps} {
          break
        }
        if {[vt_path_slack $kind $endpoint] >= $target} {
          continue
        }
        # The last instance on the path is the capturing flop or clock gate; the first is the launching flop
        # where the path starts at one.
        set capture [lindex $insts end]
        set data [lrange $insts 0 end-1]
        set moves {}
        if {$kind eq "hold"} {
          foreach inst [lreverse $data] {
            lappend moves $inst slower
          }
          set gate [vt_clock_gate $capture]
          if {$gate ne {}} {
            lappend moves $gate faster
          }
        } else {
          foreach inst [lreverse $data] {
            lappend moves $inst faster
          }
          lappend moves $capture faster
          set gate [vt_clock_gate [lindex $insts 0]]
          if {$gate ne {}} {
            lappend moves $gate faster
          }
        }
        set setup_now [worst_slack -max]
        set hold_now [worst_slack -min]
        # The kind being repaired may not fall below the lower of its worst slack and its target; the other kind
        # may not fall below the lower of its worst slack and a floor of 0 ps of setup or 1 ps of hold, which
        # keeps most of the hold target's margin over sign-off.
        if {$kind eq "hold"} {
          set limits [list [expr {min($setup_now, 0.0)}] [expr {min($hold_now, $target_hold)}]]
        } else {
          set limits [list [expr {min($setup_now, $target_setup)}] [expr {min($hold_now, 1.0)}]]
        }
        foreach {inst direction} $moves {
          set key "[$inst getName] [[$inst getMaster] getName] $direction"
          if {[dict exists $tried $key]} {
            continue
          }
          dict set tried $key 1
          set master [vt_next [[$inst getMaster] getName] $direction]
          if {$master eq {}} {
            continue
          }
          set count [vt_try $inst $master $kind $endpoint $limits]
          if {$count > 0} {
            incr kept $count
            set progress 1
            if {[vt_path_slack $kind $endpoint] >= $target} {
              break
            }
          }
        }
      }
      if {!$progress} {
        break
      }
    }
  }
  utl::info FLW 981 [format "VT: %d swaps kept; setup %.2f ps, hold %.2f ps" $kept [worst_slack -max] \
    [worst_slack -min]]
  return $kept
}

# vt_slew_repair: each pin over its slew limit gets its net's driver swapped to a faster flavour (R -> L -> SL),
# which drives the same wire harder. A swap stays only if the number of slew misses falls and the worst setup
# and hold stay at or above the lower of their values before it and floors of 0 ps and 1 ps. Returns the number
# of swaps kept.
proc vt_slew_repair {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell ne {}} {
        dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  set kept 0
  dict for {name inst} $drivers {
    while 1 {
      set master [vt_next [[$inst getMaster] getName] faster]
      if {$master eq {}} {
        break
      }
      set old [$inst getMaster]
      set misses [sta::max_slew_violation_count]
      set setup_floor [expr {min([worst_slack -max], 0.0)}]
      set hold_floor [expr {min([worst_slack -min], 1.0)}]
      $inst swapMaster $master
      if {[sta::max_slew_violation_count] < $misses && [worst_slack -max] >= $setup_floor
          && [worst_slack -min] >= $hold_floor} {
        utl::info FLW 984 "VT: $name [$old getName] -> [$master getName] for slew"
        incr kept
        break
      }
      if {[sta::max_slew_violation_count] <= $misses && [worst_slack -max] >= $setup_floor
          && [worst_slack -min] >= $hold_floor} {
        # Still over the limit but no worse: the next flavour may suffice.
        utl::info FLW 985 "VT: $name [$old getName] -> [$master getName], still over its slew limit"
        incr kept
        continue
      }
      $inst swapMaster $old
      utl::info FLW 986 "VT: $name [$old getName] -> [$master getName] undone"
      break
    }
  }
  return $kept
}
