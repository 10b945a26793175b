source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(ECO_START_ODB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# TIMING BEFORE
# The closed database on its own extracted parasitics, read with the units of the SDC (seconds).
file delete $reports/eco_timing.rpt
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
eco_timing "closed database, extracted"

# SYNTHESIZED NETLISTS
# The frozen database was built from the frozen synthesis, whose gate names it keeps. Both netlists are read into
# databases of their own beside the design.
proc side_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set frozen [side_block $::env(ECO_FROZEN_SYNTH)]
set patched [side_block $::env(ECO_PATCHED_SYNTH)]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# STRUCTURAL SIGNATURES
# A net's signature is its driver's cell and pin over the signatures of the driver's inputs, down to ports,
# registers, clock gates and macros. Signatures are interned, so equal numbers mean equal cones in either netlist.
set interned {}
proc intern {text} {
  global interned
  if {![dict exists $interned $text]} {
    dict set interned $text [dict size $interned]
  }
  return [dict get $interned $text]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signature {side net} {
  upvar #0 memo_$side memo
  if {$net eq "NULL"} {
    return [intern none]
  }
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set memo($name) [intern "port [$bterm getName]"]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [set memo($name) [intern undriven]]
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_register $inst]} {
    return [set memo($name) [intern "register [$inst getName] $pin"]]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [signature $side [$iterm getNet]]
    }
  }
  return [set memo($name) [intern "[[$inst getMaster] getName] $pin $inputs"]]
}

# Endpoints are the inputs of registers, clock gates and macros, and the output ports.
proc endpoints {side block} {
  set ends {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" [signature $side [$iterm getNet]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set ends [$bterm getName] [signature $side [$bterm getNet]]
    }
  }
  return $ends
}

# FUNCTIONAL VALUES
# Synthesis maps a changed module anew, so cones that the patch leaves alone can still differ in structure. Every
# net is also simulated on 4,096 random patterns, drawn per port and register by name, with the cells' Liberty
# functions. An endpoint whose structure differs but whose values agree is taken as unchanged, and the
# equivalence check of the ECO's sign-off proves it.
set width 4096
set mask [expr {(1 << $width) - 1}]
proc leaf_value {label} {
  global width
  set state [expr {[zlib crc32 $label] | 1}]
  set value 0
  for {set bit 0} {$bit < $width} {incr bit 64} {
    set state [expr {$state ^ (($state << 13) & 0xFFFFFFFFFFFFFFFF)}]
    set state [expr {$state ^ ($state >> 7)}]
    set state [expr {$state ^ (($state << 17) & 0xFFFFFFFFFFFFFFFF)}]
    set value [expr {$value | ($state << $bit)}]
  }
  return $value
}

set functions {}
proc cell_expression {master pin} {
  global functions
  set key "$master $pin"
  if {![dict exists $functions $key]} {
    set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
    set text [expr {$port eq "NULL" ? "" : [$port function]}]
    if {$text eq ""} {
      utl::error FLW 953 "ECO: no Liberty function for $master $pin"
    }
    set text [string map {* & + | ! ~} $text]
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$inputs(\1)} text
    regsub -all {\m1\M} $text {$mask} text
    dict set functions $key $text
  }
  return [dict get $functions $key]
}

proc value {side net} {
  upvar #0 values_$side values
  global mask
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set values($name) [leaf_value "port [$bterm getName]"]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [set values($name) 0]
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_register $inst]} {
    return [set values($name) [leaf_value "register [$inst getName] $pin"]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set inputs([[$iterm getMTerm] getName]) [value $side [$iterm getNet]]
    }
  }
  return [set values($name) [expr "([cell_expression [[$inst getMaster] getName] $pin]) & \$mask"]]
}

# SUPPORTS
# The ports and registers that a cone reads. Random patterns missed the copy's step of the load walk, which reads
# the new load_hit register: u_load_queue/load_pointer[1] and [2] and load_loaded were taken as equal and kept
# their frozen cones, and sign-off's equivalence check failed on them (runs 66 to 74). An endpoint whose cone
# reads other ports or registers than before is therefore changed, whatever the simulation gives.
proc support {side net} {
  upvar #0 support_$side memo
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set memo($name) [list "port [$bterm getName]"]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [set memo($name) {}]
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [set memo($name) [list "register [$inst getName]"]]
  }
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves {*}[support $side [$iterm getNet]]
    }
  }
  return [set memo($name) [lsort -unique $leaves]]
}

proc pin_net {block pin} {
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  return [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
}

set frozen_ends [endpoints frozen $frozen]
set patched_ends [endpoints patched $patched]

# COMPARISON
# Endpoints whose register the frozen flow took out as dead logic stay out of the ECO.
proc pin_value {side block pin} {
  return [value $side [pin_net $block $pin]]
}
set simulated {}
set dead {}
set changed {}
set added_registers {}
set removed_registers {}
dict for {pin id} $patched_ends {
  if {![dict exists $frozen_ends $pin]} {
    lappend added_registers [file dirname $pin]
  } elseif {[dict get $frozen_ends $pin] != $id} {
    set same_support [expr {[support patched [pin_net $patched $pin]] eq [support frozen [pin_net $frozen $pin]]}]
    if {$same_support && [pin_value patched $patched $pin] == [pin_value frozen $frozen $pin]} {
      lappend simulated $pin
    } elseif {[$block findInst [file dirname $pin]] eq "NULL"} {
      lappend dead $pin
    } else {
      lappend changed $pin
    }
  }
}
set added_registers [lsort -unique $added_registers]
foreach inst [$frozen getInsts] {
  if {[is_register $inst] && [$patched findInst [$inst getName]] eq "NULL"} {
    lappend removed_registers [$inst getName]
  }
}
set channel [open $reports/eco_compare.rpt w]
puts $channel "registers: frozen [llength [lsearch -all -inline [lmap i [$frozen getInsts] {is_register $i}] 1]],\
  patched [llength [lsearch -all -inline [lmap i [$patched getInsts] {is_register $i}] 1]]"
puts $channel "changed endpoints: [llength $changed]"
puts $channel "endpoints of other structure and equal values: [llength $simulated]"
puts $channel "changed endpoints of registers that the frozen flow removed: [llength $dead]"
puts $channel "new registers: [llength $added_registers]"
puts $channel "removed registers: [llength $removed_registers]"
foreach pin $changed {
  puts $channel "changed $pin"
}
foreach pin $simulated {
  puts $channel "equal $pin"
}
foreach pin $dead {
  puts $channel "dead $pin"
}
foreach name $added_registers {
  puts $channel "new $name [[[$patched findInst $name] getMaster] getName]"
}
foreach name $removed_registers {
  puts $channel "removed $name"
}
close $channel
utl::info FLW 940 "ECO: [llength $changed] changed endpoints ([llength $simulated] more equal in simulation,\
  [llength $dead] dead), [llength $added_registers] new and [llength $removed_registers] removed registers"
if {[llength $changed] == 0 && [llength $added_registers] == 0} {
  utl::error FLW 941 "ECO: the patched netlist does not differ from the frozen one"
}
if {[llength $removed_registers] > 0} {
  utl::error FLW 942 "ECO: the patch removes registers ([lrange $removed_registers 0 4]), which this stage does not\
    take out of the scan chains"
}

# FROZEN NETS BY SIGNATURE
# Each signature of the frozen synthesis leads to the frozen gate or register that drives it, if the database
# still holds that instance with its function (resizing and threshold swaps keep the function).
set frozen_driver {}
foreach name [array names memo_frozen] {
  set net [$frozen findNet $name]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    dict set frozen_driver $memo_frozen($name) [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
}

proc cell_function {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  regsub {x[0-9p]+(f)?$} $base {} base
  return $base
}

# FROZEN NETS BY FUNCTION
# Synthesis of the patched RTL restructures a changed cone as a whole, although most of its nets compute what a
# frozen net computes. The pending lookahead's next bit (u_pending/load_pending) changed only in the select of its
# three candidates, yet no gate of its new cone matched a frozen one in structure: 1,587 new cells were placed in
# the control strip among the frozen ones, and 1,582 frozen cells were taken out (run 75). A patched net whose
# values on the random patterns equal a frozen net's, with the same support, is therefore taken from the frozen
# database as well, at the output of the gate that drives it there (which must still hold that gate's function).
# On the patched netlist of run 95 this leaves 41 new cells in that cone. Random patterns prove nothing: sign-off's
# equivalence check proves the ECO's netlist.
set frozen_by_value {}
foreach net [$frozen getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [support frozen $net] eq {}} {
    continue
  }
  dict lappend frozen_by_value [value frozen $net] [$net getName]
}

proc frozen_net_by_value {net} {
  global block frozen frozen_by_value
  set key [value patched $net]
  if {![dict exists $frozen_by_value $key]} {
    return NULL
  }
  set leaves [support patched $net]
  foreach name [dict get $frozen_by_value $key] {
    set frozen_net [$frozen findNet $name]
    if {[support frozen $frozen_net] ne $leaves} {
      continue
    }
    set driver [net_driver $frozen_net]
    set inst [$block findInst [[$driver getInst] getName]]
    if {$inst eq "NULL" || [cell_function [[$inst getMaster] getName]] ne \
        [cell_function [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    return [list $inst [[$driver getMTerm] getName]]
  }
  return NULL
}

# EDITS
set scan_enable [[$block findBTerm scan_en] getNet]
set serial 0
set new_insts {}
set new_nets {}
set reused {}
set matched_by_value 0

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block "eco_$name"]
  if {$net eq "NULL"} {
    utl::error FLW 943 "ECO: net eco_$name exists already"
  }
  lappend new_nets $net
  return $net
}

# The database net that carries a net of the patched netlist. Ports, kept registers, macros and kept frozen gates
# are found by name; everything else is built from the patched gates.
proc database_net {net} {
  global block patched frozen_driver new_insts reused
  upvar #0 built built
  set name [$net getName]
  if {[info exists built($name)]} {
    return $built($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set built($name) [[$block findBTerm [$bterm getName]] getNet]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 944 "ECO: patched net $name has no driver"
  }
  set source [$driver getInst]
  if {[is_register $source]} {
    set inst [$block findInst [$source getName]]
    if {$inst eq "NULL"} {
      utl::error FLW 952 "ECO: register [$source getName] is not in the frozen database"
    }
    return [set built($name) [[$inst findITerm [[$driver getMTerm] getName]] getNet]]
  }
  set id [signature patched $net]
  if {[dict exists $frozen_driver $id]} {
    lassign [dict get $frozen_driver $id] inst_name pin
    set inst [$block findInst $inst_name]
    set patched_driver [net_driver $net]
    if {$inst ne "NULL" && [cell_function [[$inst getMaster] getName]] eq \
        [cell_function [[[$patched_driver getInst] getMaster] getName]]} {
      set iterm [$inst findITerm $pin]
      set existing [$iterm getNet]
      if {$existing eq "NULL"} {
        set existing [new_net "${inst_name}_$pin"]
        $iterm connect $existing
      }
      dict set reused $inst_name 1
      return [set built($name) $existing]
    }
  }
  set match [frozen_net_by_value $net]
  if {$match ne "NULL"} {
    lassign $match inst pin
    set iterm [$inst findITerm $pin]
    set existing [$iterm getNet]
    if {$existing eq "NULL"} {
      set existing [new_net "[$inst getName]_$pin"]
      $iterm connect $existing
    }
    dict set reused [$inst getName] 1
    incr ::matched_by_value
    return [set built($name) $existing]
  }
  set inst [odb::dbInst_create $block [$source getMaster] "eco_[$source getName]"]
  lappend new_insts $inst
  set output [new_net $name]
  [$inst findITerm [[$driver getMTerm] getName]] connect $output
  set built($name) $output
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      [$inst findITerm [[$iterm getMTerm] getName]] connect [database_net [$iterm getNet]]
    }
  }
  return $output
}

# NEW REGISTERS
# A new register becomes the scan flop of its drive and threshold, under its own name, as the scan swap does.
foreach name $added_registers {
  set source [$patched findInst $name]
  set master_name [[$source getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } else {
    utl::error FLW 945 "ECO: new register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  set output [$source findITerm QN]
  set net [new_net "${name}_qn"]
  [$inst findITerm QN] connect $net
  set built([[$output getNet] getName]) $net
  [$inst findITerm SE] connect $scan_enable
}

# REWIRING
# A register that the frozen flow split (clock gates, *_splitN) is rewired with its copies.
set splits {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_split[0-9]+$} [$inst getName] -> base]} {
    dict lappend splits $base $inst
  }
}
set old_nets {}
set rewired {}
foreach pin [concat $changed [lmap name $added_registers {string cat $name/D}]] {
  if {[$block findBTerm $pin] ne "NULL"} {
    utl::error FLW 946 "ECO: output port $pin changes, which this stage does not rewire"
  }
  set inst_name [file dirname $pin]
  set pin_name [file tail $pin]
  set patched_net [[[$patched findInst $inst_name] findITerm $pin_name] getNet]
  if {$pin_name in {CLK}} {
    lappend clock_pins $inst_name
    continue
  }
  set targets [list [$block findInst $inst_name]]
  if {[dict exists $splits $inst_name]} {
    lappend targets {*}[dict get $splits $inst_name]
  }
  set net [database_net $patched_net]
  foreach inst $targets {
    if {$inst eq "NULL"} {
      utl::error FLW 947 "ECO: $inst_name is not in the frozen database"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set old_nets [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    lappend rewired "[$inst getName]/$pin_name"
  }
}

# ESTIMATED PLACES
# New cells start at the centre of the placed cells that they connect to, so that legalization puts them
# beside their logic.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach pass {1 2 3 4} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed $neighbour] || ([$neighbour getPlacementStatus] ne "NONE" && $neighbour ni $new_insts)} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {$xs ne {}} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    utl::error FLW 948 "ECO: no placed neighbour for [$inst getName]"
  }
}

# A cell then moves to the median of its nets' boxes, which minimizes their length. The centres put each copy
# select halfway between the write-back registers and its load_word registers, so that both its inputs and its
# output crossed the channel. Six passes take the new nets from 143 to 122 mm of half-perimeter, before
# legalization.
proc median {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2}]
}
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] x y
          lappend net_xs $x
          lappend net_ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend net_xs [$box xMin]
        lappend net_ys [$box yMin]
      }
      if {$net_xs ne {}} {
        lappend xs [tcl::mathfunc::min {*}$net_xs] [tcl::mathfunc::max {*}$net_xs]
        lappend ys [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_ys]
      }
    }
    if {$xs ne {}} {
      set box [$inst getBBox]
      $inst setLocation [expr {[median $xs] - [$box getDX] / 2}] [expr {[median $ys] - [$box getDY] / 2}]
    }
  }
}

# CLOCKS AND SCAN OF NEW REGISTERS
# A new register takes the clock net of the nearest frozen register whose clock pin had the same source in the
# frozen synthesis, and joins that register's scan chain just ahead of it.
proc nearest_twin {inst clock_id} {
  global block frozen
  lassign [centre $inst] x y
  set best {}
  set distance inf
  foreach other [$frozen getInsts] {
    if {![string match DFF* [[$other getMaster] getName]]} {
      continue
    }
    if {[signature frozen [[$other findITerm CLK] getNet]] != $clock_id} {
      continue
    }
    set twin [$block findInst [$other getName]]
    if {$twin eq "NULL" || ![string match SDF* [[$twin getMaster] getName]]} {
      continue
    }
    lassign [centre $twin] tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $twin
    }
  }
  return $best
}
set scan_links {}
foreach name $added_registers {
  set inst [$block findInst $name]
  set clock_id [signature patched [[[$patched findInst $name] findITerm CLK] getNet]]
  set twin [nearest_twin $inst $clock_id]
  if {$twin eq {}} {
    utl::error FLW 949 "ECO: no frozen register shares the clock of $name"
  }
  [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
  set twin_input [$twin findITerm SI]
  set chain_net [$twin_input getNet]
  $twin_input disconnect
  [$inst findITerm SI] connect $chain_net
  $twin_input connect [[$inst findITerm QN] getNet]
  lappend scan_links "$name [$twin getName] [[$twin findITerm CLK] getNet]"
}
foreach name [lsort -unique [expr {[info exists clock_pins] ? $clock_pins : {}}]] {
  if {$name ni $added_registers} {
    utl::error FLW 950 "ECO: the clock of frozen register $name changes, which this stage does not rewire"
  }
}

# DEAD LOGIC
# Gates of the old cones that now drive nothing are taken out, with the hold and repair buffers between them.
set removed {}
set queue [dict keys $old_nets]
while {$queue ne {}} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  foreach name $inputs {
    dict set old_nets $name 1
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}

# REPORT
set area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set channel [open $reports/eco_cells.rpt w]
puts $channel "added cells: [llength $new_insts], [format %.2f $area] um2"
puts $channel "added nets: [llength $new_nets]"
puts $channel "reused frozen gates: [dict size $reused] ($::matched_by_value of them by their values)"
puts $channel "rewired pins: [llength $rewired]"
puts $channel "removed cells: [llength $removed]"
foreach inst $new_insts {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach link $scan_links {
  lassign $link name twin clock
  puts $channel "scan $name ahead of $twin, clock [$clock getName]"
}
foreach entry $removed {
  puts $channel "removed [lindex $entry 0] [lindex $entry 1]"
}
close $channel
utl::info FLW 951 [format "ECO: %d cells added (%.2f um2), %d frozen gates reused, %d pins rewired, %d cells removed" \
  [llength $new_insts] $area [dict size $reused] [llength $rewired] [llength $removed]]

# The removed cells are the frozen cells that [frozen] must except, each with its reason.
set channel [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach entry $removed {
  puts $channel "[lindex $entry 0]\tno load after the patched cones were connected"
}
close $channel

# The placement step adds its repair cells to this list and writes the whole list as eco_added.txt, so that the
# step can run again on this database.
set channel [open $::env(RESULTS_DIR)/eco_netlist_added.txt w]
foreach inst $new_insts {
  puts $channel [$inst getName]
}
close $channel

# Frozen nets that lost a pin keep wires to where it was, so the route takes them up again.
set channel [open $::env(RESULTS_DIR)/eco_touched.txt w]
foreach name [lsort [dict keys $old_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/1_netlist.odb
