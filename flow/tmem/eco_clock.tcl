# REGIONAL TAPS ON THE ROUTED WIRES
# Sourced by flow/lib/eco.tcl (ECO_PRE_SWAP_TCL) on the routed top, with both corners' parasitics read from the
# routed wires and before the threshold swaps of the data paths.
#
# The regional taps' delay chains (flow/tmem/clock.tcl) are sized on placement parasitics. Routed, the strip's
# taps came out later than the regional ones, whose delay stages stand together at the tap with short wires
# between them (run 90, sign-off: the barrier slice's head registers 71 ps before the port registers' mean at
# SS, against 50; hold -15.1 ps at FF from the command port's spare registers on a regional tap to its pin
# registers on a strip tap). A delay stage swapped from LVT to RVT keeps its footprint and every wire and adds
# about 8 ps at SS and 2.5 ps at FF (scratch sessions on run 90's database with sign-off's parasitics), so it
# can bring a tap to the port registers' mean at one corner only, and the stages are swapped one at a time, on
# the tap where a swap does most good, as the passes below say. The port skew limit at the top is 50 ps; the
# window here is 45.

set block [ord::get_db_block]
source flow/tmem/eco_hold_margin.tcl

# The delay stages of a regional tap: the buffers named clkbuf_feed_* that drive nothing but the next stage,
# up from the tap's spine buffer. A tap is a spine buffer that drives no other spine buffer; the register
# tree's root (clkbuf_spine_0, held back by a chain of its own) drives the spine and is no tap.
proc eco_tap_stages {block tap} {
  set stages {}
  set inst $tap
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_feed_* [$driver getName]]} {
      break
    }
    lappend stages $driver
    set inst $driver
  }
  return $stages
}

set eco_taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_spine_* [$inst getName]]} {
    continue
  }
  set drives_spine 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf_spine_* [[$iterm getInst] getName]]} {
      set drives_spine 1
    }
  }
  if {$drives_spine} {
    continue
  }
  set stages [eco_tap_stages $block $inst]
  if {$stages ne {}} {
    dict set eco_taps [$inst getName] $stages
  }
}

# Port registers: those that a data port reaches or that reach one (scan, reset and test ports aside).
set eco_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|rst_n|test_mode)} [get_full_name $port]]} {
    lappend eco_inputs $port
  }
}
set eco_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend eco_outputs $port
  }
}
set eco_port_registers {}
foreach inst [concat [sta::get_fanout -from $eco_inputs -endpoints_only -flat -only_cells] \
    [sta::get_fanin -to $eco_outputs -startpoints_only -flat -only_cells]] {
  dict set eco_port_registers [get_full_name $inst] 1
}

# The spine tap that clocks a register: the first clkbuf_spine_* buffer up its clock pin's net, through
# buffers and clock gates.
proc eco_tap_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clkbuf_spine_* [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}

set eco_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set eco_tap_members {}
dict for {pin corners} $eco_latencies {
  set tap [eco_tap_of [sta::sta_to_db_inst [$pin instance]]]
  if {[dict exists $eco_taps $tap]} {
    dict lappend eco_tap_members $tap [$pin instance]
  }
}
set eco_tap_registers [concat {*}[dict values $eco_tap_members]]

# The port registers' largest distance from their mean at each corner (ps), as {corner skew ...}, and the sum
# over corners and port registers of each distance beyond 40 ps, which falls with a swap that brings any of the
# outliers in, where the largest distance alone does not move while two taps hold it.
proc eco_skews {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times {}
  dict for {pin corners} $latencies {
    if {[dict exists $::eco_port_registers [get_full_name [$pin instance]]]} {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
  }
  set skews {}
  set excess 0.0
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set skews $corner [expr {max($mean - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $mean)}]
    foreach value $values {
      set excess [expr {$excess + max(0.0, abs($value - $mean) - 40.0)}]
    }
  }
  return [list $skews $excess]
}

# The worst hold slack (ps) over both corners of the paths that the regional taps' registers launch or capture,
# and the sum of those paths' slack below 2 ps.
proc eco_tap_hold {} {
  set worst 1e9
  set short 0.0
  foreach side {-from -to} {
    foreach end [find_timing_paths -path_delay min $side $::eco_tap_registers -slack_max 2.0 \
        -group_path_count 2000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set short [expr {$short + 2.0 - $slack}]
    }
  }
  return [list $worst $short]
}

proc eco_state {} {
  lassign [eco_skews] skews excess
  lassign [eco_tap_hold] hold short
  return [list [tcl::mathfunc::max {*}[dict values $skews]] $hold [worst_slack -max] $skews $excess $short]
}

proc eco_report {id text} {
  lassign [eco_state] skew hold setup skews excess
  utl::info FLW $id [format "Taps: %s; port skew %s, hold at the taps' registers %.2f ps, setup %.2f ps, hold %.2f ps" \
    $text [join [dict values [dict map {corner value} $skews {format "%.1f ps (%s)" $value $corner}]] {, }] \
    $hold $setup [worst_slack -min]]
}

# The tree's buffers are do-not-touch (flow/tmem/clock.tcl), which guards them against the flow's repairs; a
# swap here lifts the mark for the swap alone.
proc eco_swap {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

proc eco_next_stage {stages} {
  foreach candidate $stages {
    if {[[$candidate getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
      return $candidate
    }
  }
  return ""
}

# Two passes, each taking the swap on whichever tap does most for it. The first swaps while the port registers'
# distance beyond 40 ps falls, the second while the worst hold of the taps' own paths rises. Neither takes a swap
# that puts the largest port skew of any corner above 45 ps or 0.5 ps above its value before the swap (the mean
# moves too), that adds to the taps' paths' hold below 2 ps (a swap moves both the paths that a tap launches and
# those that it captures), or that takes setup below the lower of its value at the start and 0 ps. The margins of
# flow/tmem/eco_hold_margin.tcl stand from the start.
set rvt [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
eco_report 960 "[dict size $eco_taps] regional taps with delay stages ([llength $eco_tap_registers] registers)"
set setup_floor [expr {min([worst_slack -max], 0.0)}]
set swapped 0
foreach pass {skew hold} {
  while 1 {
    lassign [eco_state] skew hold - - excess short
    set best ""
    set best_gain 0.05
    dict for {tap stages} $eco_taps {
      set stage [eco_next_stage $stages]
      if {$stage eq ""} {
        continue
      }
      set old [$stage getMaster]
      eco_swap $stage $rvt
      lassign [eco_state] trial_skew trial_hold trial_setup - trial_excess trial_short
      eco_swap $stage $old
      if {$trial_setup < $setup_floor || $trial_skew > max(45.0, $skew + 0.5) || $trial_short > $short + 0.05} {
        continue
      }
      if {$pass eq "skew"} {
        set gain [expr {$excess - $trial_excess}]
      } else {
        set gain [expr {$trial_hold - $hold}]
      }
      if {$gain > $best_gain} {
        set best $stage
        set best_tap $tap
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      break
    }
    eco_swap $best $rvt
    incr swapped
    eco_report 961 "[$best getName] of $best_tap to RVT for $pass"
  }
}
eco_report 962 "$swapped delay stages swapped"

# INPUT HOLD
# Sign-off counts every input delay from the register nearest the mean arrival, chosen at each corner alone.
# With both corners loaded, this session chooses another register, which at SS stood 7.7 ps later on run 90's
# database (u_tc_cmd/pin_data[0] here, u_tc_rd_q3/spare_data[142] in sign-off), so a short input path into a
# late register read 7.7 ps better here (bar_ready to u_bar/head_valid: +1.8 ps here, -5.9 ps in sign-off, after
# the barrier tap had been swapped 50 ps later at SS). Input paths are repaired here to 12 ps of hold, by slower
# data cells alone.
source flow/lib/vt_swap.tcl
set input_target 12.0
set input_swaps 0
set tried {}
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $input_target \
    -group_path_count 100 -endpoint_path_count 1]
  set work {}
  foreach end $ends {
    lappend work [get_property $end endpoint] [lrange [vt_path_insts $end] 0 end-1]
  }
  set progress 0
  foreach {endpoint data} $work {
    set limits [list [expr {min([worst_slack -max], 0.0)}] [expr {min([worst_slack -min], 1.0)}]]
    foreach inst [lreverse $data] {
      if {[vt_path_slack hold $endpoint] >= $input_target} {
        break
      }
      set master [vt_next [[$inst getMaster] getName] slower]
      set key "[$inst getName] $master"
      if {$master eq {} || [dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      set count [vt_try $inst $master hold $endpoint $limits]
      incr input_swaps $count
      if {$count > 0} {
        set progress 1
      }
    }
  }
  if {!$progress} {
    break
  }
}
set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1]
utl::info FLW 963 [format "Taps: %d swaps for input hold; worst input hold %.2f ps" $input_swaps \
  [get_property [lindex $ends 0] slack]]

