set block_name $::env(CHECK_BLOCK)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# PENDING MISSES
# A miss listed in signoff/pending as check_floorplan.BLOCK.ITEM is printed as open and does not fail the check,
# and a listed item that passes fails it, so that the row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^check_floorplan\\.$block_name\\.(\\S+)" $line -> item]} {
      lappend pending $item
    }
  }
  close $stream
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc result {item name value limit pass} {
  global failures pending
  set listed [expr {$item in $pending}]
  set verdict [expr {$pass ? ($listed ? "FAIL" : "ok") : ($listed ? "open" : "FAIL")}]
  if {$pass && $listed} {
    set limit "$limit (passes, remove its pending row)"
  }
  puts [format "%-4s %-14s %-44s %-14s %s" $verdict $item $name $value $limit]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# RULES
# Utilization target, pin layers, macro orientation and top signal and supply layers of each level.
set rules {
  tmem_quadrant {utilization 52 pin_layers {M3 M5} orient R0 signal M6 supply M6}
  tmem_issue    {utilization 54 pin_layers {M3 M5} orient R0 signal M5 supply M5}
  tmem          {utilization 0  pin_layers {M3 M4 M5 M6 M7} orient R0 signal M7 supply M9}
}
if {![dict exists $rules $block_name]} {
  error "no floorplan rules for $block_name"
}
set rule [dict get $rules $block_name]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard_blockages [$blockage getBBox]
  }
}

# UTILIZATION
# Cell area with taps, fill left out, over the core less the macros and their keep-outs.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
foreach box $hard_blockages {
  set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set target [dict get $rule utilization]
if {$target > 0} {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  result utilization "utilization (%)" [format %.1f $utilization] "$target +/- 2" [expr {abs($utilization - $target) <= 2.0}]
}

# KEEP-OUTS
# No cell overlaps a macro or a hard blockage, and every macro has a keep-out on its pin (west) side. Cells off
# the row grid mean a global placement, which is not legal yet, so overlaps are counted only once the cells are
# on rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set off_rows 0
foreach inst $cells {
  if {([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height != 0} {
    incr off_rows
  }
}
set legal [expr {$off_rows < 0.01 * [llength $cells]}]
set overlaps 0
foreach inst [expr {$legal ? $cells : {}}] {
  set box [$inst getBBox]
  foreach other [concat [lmap macro $macros {$macro getBBox}] $hard_blockages] {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      incr overlaps
      break
    }
  }
}
if {$legal} {
  result keepouts "cells on macros or keep-outs" $overlaps 0 [expr {$overlaps == 0}]
} else {
  result keepouts "cells on macros or keep-outs" "not legal yet" "" 1
}
if {$block_name ne "tmem"} {
  set bare 0
  foreach inst $macros {
    set box [$inst getBBox]
    set found 0
    foreach other $hard_blockages {
      if {[$other xMax] == [$box xMin] && [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax] && [$other getDX] >= [ord::microns_to_dbu 1.0]} {
        set found 1
      }
    }
    if {!$found} {
      incr bare
    }
  }
  result pin_keepouts "macros without a pin-side keep-out" $bare 0 [expr {$bare == 0}]
}

# MACROS
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ne [dict get $rule orient]} {
    incr turned
  }
}
result orientation "macros not [dict get $rule orient]" $turned 0 [expr {$turned == 0}]

# CHANNELS
# A channel is the gap between two facing macros, or between a macro and the west or east core edge where its row
# holds other macros too. The north strip along the pins and the open logic area beside a lone column are no
# channels. Each side of a macro is measured along its whole height, band by band between the other macros'
# edges, so a gap that opens below a shorter neighbour counts with its own width.
proc side_gap {box macros side core} {
  set edges [list [$box yMin] [$box yMax]]
  foreach other $macros {
    set next [$other getBBox]
    foreach y [list [$next yMin] [$next yMax]] {
      if {$y > [$box yMin] && $y < [$box yMax]} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set widest ""
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges [expr {$index + 1}]]
    set gap ""
    set facing 0
    foreach other $macros {
      set next [$other getBBox]
      if {$next eq $box || [$next yMin] >= $high || [$next yMax] <= $low} {
        continue
      }
      if {$side eq "west" && [$next xMax] <= [$box xMin]} {
        set width [expr {[$box xMin] - [$next xMax]}]
      } elseif {$side eq "east" && [$next xMin] >= [$box xMax]} {
        set width [expr {[$next xMin] - [$box xMax]}]
      } else {
        continue
      }
      set gap [expr {$gap eq "" ? $width : min($gap, $width)}]
    }
    if {$gap ne ""} {
      set widest [expr {$widest eq "" ? $gap : max($widest, $gap)}]
    }
  }
  return $widest
}

set widest 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set boxes {}
  foreach other $macros {
    if {$other ne $inst} {
      lappend boxes $other
    }
  }
  set west [side_gap $box $boxes west $core]
  set east [side_gap $box $boxes east $core]
  set south ""
  set row_mates 0
  foreach other $boxes {
    set next [$other getBBox]
    if {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      incr row_mates
    }
    if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$next yMax]}]
      set south [expr {$south eq "" ? $gap : min($south, $gap)}]
    }
  }
  if {$row_mates > 0 && $west eq ""} {
    set west [expr {[$box xMin] - [$core xMin]}]
  }
  if {$row_mates > 0 && $east eq ""} {
    set east [expr {[$core xMax] - [$box xMax]}]
  }
  foreach gap [list $west $east $south] {
    if {$gap ne ""} {
      set widest [expr {max($widest, [um $gap])}]
    }
  }
}
result channels "widest channel (um)" [format %.2f $widest] "<= 12" [expr {$widest <= 12.0}]

# ASPECT RATIO
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$block_name eq "tmem"} {
  result aspect "die aspect ratio" [format %.3f $aspect] "2.4 to 2.6" [expr {$aspect >= 2.4 && $aspect <= 2.6}]
} else {
  result aspect "die aspect ratio" [format %.3f $aspect] "" 1
}

# ROUTING LAYERS
set signal_top [[$tech findLayer [dict get $rule signal]] getRoutingLevel]
set supply_top [[$tech findLayer [dict get $rule supply]] getRoutingLevel]
set high_pins 0
set high_wires 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
      if {$level > $limit} {
        incr high_pins
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_top} {
          incr high_wires
        }
      }
    }
  }
}
result pin_layers "pins above their top layer" $high_pins 0 [expr {$high_pins == 0}]
result supply_layers "supply wires above [dict get $rule supply]" $high_wires 0 [expr {$high_wires == 0}]

# PIN SIDES
# Each signal pin's edge, and its position along the edge
set pin_edge [dict create]
set pin_along [dict create]
set wrong_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$layer getName] ni [dict get $rule pin_layers]} {
      incr wrong_layer
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
      dict set pin_edge $name north
      dict set pin_along $name $x
    } elseif {[$box yMin] <= [$die yMin]} {
      dict set pin_edge $name south
      dict set pin_along $name $x
    } elseif {[$box xMin] <= [$die xMin]} {
      dict set pin_edge $name west
      dict set pin_along $name $y
    } elseif {[$box xMax] >= [$die xMax]} {
      dict set pin_edge $name east
      dict set pin_along $name $y
    } else {
      dict set pin_edge $name inside
      dict set pin_along $name 0
    }
  }
}
result pin_layers "pins on layers other than [join [dict get $rule pin_layers] /]" $wrong_layer 0 [expr {$wrong_layer == 0}]

proc edge_of {pattern} {
  global pin_edge
  set edges {}
  dict for {name edge} $pin_edge {
    if {[string match $pattern $name] && $edge ni $edges} {
      lappend edges $edge
    }
  }
  return $edges
}

proc side_rule {pattern sides} {
  set edges [edge_of $pattern]
  set pass [expr {[llength $edges] > 0}]
  foreach edge $edges {
    if {$edge ni $sides} {
      set pass 0
    }
  }
  result sides "pins $pattern on [join $sides /]" [join $edges /] [join $sides /] $pass
}

switch $block_name {
  tmem_quadrant {
    side_rule * north
  }
  tmem_issue {
    side_rule desc_* north
    side_rule tc_cmd_* north
    side_rule bar_* south
    foreach pattern {bcast_* done_* credit_*} {
      side_rule $pattern {north east west}
    }
  }
  tmem {
    foreach pattern {desc_* tc_cmd_* tc_rd_* tc_wb_* rf_ld_*} {
      side_rule $pattern north
    }
    foreach pattern {bar_* clk rst_n} {
      side_rule $pattern south
    }
    side_rule reg_* west
    side_rule scan_* east
  }
}

# Side pins of the issue partition stay at the north ends of its east and west edges.
if {$block_name eq "tmem_issue"} {
  set low 0
  dict for {name edge} $pin_edge {
    if {$edge in {east west} && [dict get $pin_along $name] < [$die yMax] - [ord::microns_to_dbu 20]} {
      incr low
    }
  }
  result sides "side pins more than 20 um below the north edge" $low 0 [expr {$low == 0}]
}

# PIN ORDER
# Within each wide port, bits [32m+31:32m] lie west of bits [32m+63:32m+32].
proc order_rule {port groups width} {
  set out_of_order 0
  global pin_along
  set previous_east -1
  for {set group 0} {$group < $groups} {incr group} {
    set positions {}
    for {set bit [expr {$group * $width}]} {$bit < ($group + 1) * $width} {incr bit} {
      lappend positions [dict get $pin_along "$port\[$bit\]"]
    }
    if {[tcl::mathfunc::min {*}$positions] < $previous_east} {
      incr out_of_order
    }
    set previous_east [tcl::mathfunc::max {*}$positions]
  }
  result order "$port groups of $width out of order" $out_of_order 0 [expr {$out_of_order == 0}]
}

if {$block_name eq "tmem_quadrant"} {
  foreach port {tc_rd_data tc_wb_data rf_ld_data} {
    order_rule $port 8 32
  }

  # Bank m's share of each port lies over bank m's column (its channel and the bank).
  set astray 0
  foreach inst $macros {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    set box [$inst getBBox]
    set column_west [$core xMin]
    foreach other $macros {
      set east [[$other getBBox] xMax]
      if {$east <= [$box xMin] && $east > $column_west} {
        set column_west $east
      }
    }
    foreach port {tc_rd_data tc_wb_data rf_ld_data} {
      for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
        set x [dict get $pin_along "$port\[$bit\]"]
        if {$x < $column_west || $x > [$box xMax]} {
          incr astray
        }
      }
    }
  }
  result order "data pins outside their bank's column" $astray 0 [expr {$astray == 0}]
}
if {$block_name eq "tmem"} {
  for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    foreach port [list tc_rd_q${quadrant}_data tc_wb_q${quadrant}_data rf_ld_q${quadrant}_data] {
      order_rule $port 8 32
    }
  }
  order_rule desc_data 3 64
  order_rule tc_cmd_data 3 64
}

# PIN TRACKS
# Pins on each edge against the tracks of the pin layers along it, less the tracks under supply wires.
proc edge_tracks {edge} {
  global block tech rule die
  set vertical [expr {$edge in {north south}}]
  set count 0
  foreach layer_name {M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {[$layer getRoutingLevel] > [[$tech findLayer [dict get $rule signal]] getRoutingLevel]} {
      continue
    }
    if {($vertical && [$layer getDirection] ne "VERTICAL") || (!$vertical && [$layer getDirection] ne "HORIZONTAL")} {
      continue
    }
    if {$layer_name ni [dict get $rule pin_layers]} {
      continue
    }
    set margin [ord::microns_to_dbu 0.5]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set blocked {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          set reaches [expr {$edge eq "north" ? [$wire yMax] >= [$die yMax] - $margin :
                             $edge eq "south" ? [$wire yMin] <= [$die yMin] + $margin :
                             $edge eq "east" ? [$wire xMax] >= [$die xMax] - $margin : [$wire xMin] <= [$die xMin] + $margin}]
          if {$reaches} {
            lappend blocked [expr {$vertical ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
          }
        }
      }
    }
    foreach position $positions {
      set free 1
      foreach span $blocked {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      incr count $free
    }
  }
  return $count
}

foreach edge {north south east west} {
  set pins 0
  dict for {name side} $pin_edge {
    if {$side eq $edge} {
      incr pins
    }
  }
  if {$pins == 0} {
    continue
  }
  set tracks [edge_tracks $edge]
  set share [expr {100.0 * $pins / max(1, $tracks)}]
  result tracks "$edge edge pin tracks (%), $pins pins" [format %.1f $share] "<= 45" [expr {$share <= 45.0}]
}
result sides "pins off the die edge" [expr {"inside" in [edge_of *] ? "yes" : "none"}] none [expr {"inside" ni [edge_of *]}]

# SLICES
# Each slice of the quadrant sits in the channel beside its own bank.
if {$block_name eq "tmem_quadrant"} {
  set margin [ord::microns_to_dbu 0.5]
  set worst 100.0
  foreach inst $macros {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    set box [$inst getBBox]
    set west [$core xMin]
    foreach other $macros {
      set east [[$other getBBox] xMax]
      if {$east <= [$box xMin] && $east > $west} {
        set west $east
      }
    }
    set total 0
    set home 0
    foreach cell $cells {
      if {[string first "u_slice$index/" [$cell getName]] != 0} {
        continue
      }
      incr total
      lassign [$cell getLocation] x y
      if {$x >= $west && $x < [$box xMin] && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        incr home
      }
    }
    if {$total > 0} {
      set worst [expr {min($worst, 100.0 * $home / $total)}]
    }
  }
  result slices "slice cells beside their bank, worst (%)" [format %.1f $worst] ">= 95" [expr {$worst >= 95.0}]
}

# SCAN CHAINS
# Each of the level's own chains is followed from scan_in[i] through SI pins, buffers and inverters to
# scan_out[i]. All rows fold into one result, so a pending row for the chains covers the whole group.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# SI pins and scan_out ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set inputs {}
  set ports {}
  set queue [list $net]
  set seen [list [$net getId]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && [$next getId] ni $seen} {
            lappend seen [$next getId]
            lappend queue $next
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# Clock port behind a net, through clock buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return none
  }
  set id [$net getId]
  if {[dict exists $clock_roots $id]} {
    return [dict get $clock_roots $id]
  }
  dict set clock_roots $id none
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input NULL
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
    }
    if {$input ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set clock_roots $id $root
  return $root
}

# Flops kept out of the chains, as the flow's settings name them
set excluded {}
foreach settings [list flow/common.mk flow/$block_name/config.mk] {
  if {[file exists $settings]} {
    set stream [open $settings]
    regexp -line {^export SCAN_EXCLUDE\s*=\s*(.*)$} [read $stream] -> excluded
    close $stream
  }
}

set chain_clocks [expr {$block_name eq "tmem" ? {clk clk clk reg_clk} : {clk clk clk clk}}]
set on_chain {}
set chain_faults {}
set clk_lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set expected [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set ending "starts at no net"
  set length 0
  set last ""
  set roots {}
  while {$net ne "NULL"} {
    lassign [scan_sinks $net] inputs ports
    if {[llength $inputs] + [llength $ports] > 1} {
      set ending "forks after $length flops"
      break
    }
    if {[llength $ports] == 1} {
      set ending "reaches [lindex $ports 0]"
      break
    }
    if {[llength $inputs] == 0} {
      set ending "stops after $length flops"
      break
    }
    set inst [[lindex $inputs 0] getInst]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      set owner [dict get $on_chain $name]
      set ending [expr {$owner == $chain ? "loops back after $length flops" : "runs into chain $owner"}]
      break
    }
    dict set on_chain $name $chain
    incr length
    set last $name

    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $roots} {
      lappend roots $root
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        lappend chain_faults "chain $chain holds $name, which must stay out of the chains"
      }
    }
    set net [[$inst findITerm QN] getNet]
    set ending "stops after $length flops"
  }

  if {$ending ne "reaches scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain $ending"
  } elseif {$length == 0} {
    lappend chain_faults "chain $chain holds no flop"
  }
  if {$length > 0 && $roots ne [list $expected]} {
    lappend chain_faults "chain $chain is clocked from [join $roots /] instead of $expected"
  }
  # Synchronizer first stages are tmem_sync's stage[0] and tmem_reset_sync's sync_stage[0].
  if {[regexp {_sync/(sync_)?stage\\?\[0\\?\]} $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer first stage $last"
  }
  if {$expected eq "clk"} {
    lappend clk_lengths $length
  }
  set clock_text [expr {[llength $roots] > 0 ? [join $roots /] : "none"}]
  puts [format "%-4s %-14s %-44s %-14s %s" "" chains "chain $chain flops, clock $clock_text" $length $ending]
}

# Coverage and balance
set unchained 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
puts [format "%-4s %-14s %-44s %-14s %s" "" chains "clk chain length spread (%)" [format %.2f $spread] "<= 2"]
if {$spread > 2.0} {
  lappend chain_faults "clk chains of $shortest to $longest flops differ by more than 2%"
}
foreach fault $chain_faults {
  puts [format "%-4s %-14s %s" "" chains $fault]
}
result chains "scan chain faults" [llength $chain_faults] 0 [expr {[llength $chain_faults] == 0}]

if {$failures > 0} {
  puts "check_floorplan: $block_name FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $block_name passed"
