# SCAN CHAINS
# Chains are stitched by location once global placement has spread the flops. The flops are taken along a
# serpentine of horizontal stripes, from the north edge down, and the serpentine is cut into chains of equal
# length, so each chain covers one band of the block and a link spans a few microns. SDFH has only QN, so each
# link inverts the data, and the scan shift simulation allows for it. Flops of a second clock get a chain of
# their own (SCAN_OWN_CHAIN), so no chain changes clock and no lockup latch is needed.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set stripe [ord::microns_to_dbu 10.0]

proc clock_source {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    return [[lindex $bterms 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_source [$input getNet]]
      }
    }
  }
  return ""
}

set own_clock [expr {[info exists ::env(SCAN_OWN_CHAIN)] ? $::env(SCAN_OWN_CHAIN) : ""}]
set flops {}
set own_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {-($y / $stripe)}]
  set position [expr {$band % 2 ? -$x : $x}]
  set entry [list $band $position [$inst getName] $inst]
  if {$own_clock ne "" && [clock_source [[$inst findITerm CLK] getNet]] eq $own_clock} {
    lappend own_flops $entry
  } else {
    lappend flops $entry
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set own_flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $own_flops]]]

# CHAIN MEMBERS
set shared_chains [expr {$own_clock eq "" ? $chains : $chains - 1}]
set members {}
set count [llength $flops]
for {set chain 0} {$chain < $shared_chains} {incr chain} {
  set first [expr {$chain * $count / $shared_chains}]
  set last [expr {($chain + 1) * $count / $shared_chains - 1}]
  lappend members [lrange $flops $first $last]
}
if {$own_clock ne ""} {
  lappend members $own_flops
}

# A chain must not end on a flop whose QN drives a port already, or scan_out would share that port's net.
proc ends_free {chain_flops} {
  set count [llength $chain_flops]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set net [[[lindex $chain_flops $index 3] findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      set last [lindex $chain_flops $index]
      return [concat [lreplace $chain_flops $index $index] [list $last]]
    }
  }
  utl::error FLW 932 "No flop of a scan chain can drive scan_out"
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# PORT BUFFERS
# The RTL reads no scan_in and ties every scan_out, so the flow's port buffering passes the scan ports by, and a
# chain's end would meet its port directly (run 27: scan_in[3] and scan_out[0]). Each scan port gets a buffer of its
# own, placed by the port inside the core for legalization to settle.
proc port_buffer {block bterm} {
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCHING
# scan_in[i] feeds the first flop of chain i through its port buffer, each QN feeds the next SI, and the last QN
# drives scan_out[i] through its port buffer, in place of the constant that the RTL ties it to.
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops [lindex $members $chain]
  if {[llength $chain_flops] == 0} {
    utl::error FLW 930 "Scan chain $chain has no flops"
  }
  set chain_flops [ends_free $chain_flops]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set buffer [port_buffer $block $input]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "[$buffer getName]_y"]
  [$buffer findITerm Y] connect $previous
  foreach entry $chain_flops {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set buffer [port_buffer $block $output]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "[$buffer getName]_y"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  utl::info FLW 931 "Scan chain $chain: [llength $chain_flops] flops"
}
global_connect
