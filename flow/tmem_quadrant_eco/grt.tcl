source flow/tmem_quadrant_eco/load.tcl
eco_load $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

set added {}
set channel [open $::env(RESULTS_DIR)/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set added $name 1
}
close $channel
set touched {}
set channel [open $::env(RESULTS_DIR)/eco_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# WIRES
# Every signal net is routed again, as in a whole route. With the frozen wires kept, the copy data of the north
# tier and the pending lookahead's cone found 3 or 4 tracks in a global cell and detoured (run 66: 3,372 overflow,
# setup -262 ps).
# A clock net keeps the closed tree's wires and its double-spacing rule where every pin is on a frozen cell and
# none was lost. Routed again, the tree's root net (clk, 93 um from the pin down to clkbuf_0_clk) went by way of
# the west edge on 255 um of guides and clocked the main tree 70 ps after the register tree's branch: 415 hold
# misses down to -70.9 ps and 711 hold buffers (run 75). The two clock nets that gained a new register are routed
# again without the rule. With it, the global router started a new round of 30 iterations for each such net
# (GRT-0273, runs 70 and 71).
set wires 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    set frozen 1
    foreach iterm [$net getITerms] {
      if {[dict exists $added [[$iterm getInst] getName]]} {
        set frozen 0
        break
      }
    }
    if {$frozen} {
      incr kept
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 961 "ECO: $wires nets lose their wires, $kept clock nets keep theirs"

# GLOBAL ROUTE
source flow/tmem_quadrant_eco/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set channel [open $::env(REPORTS_DIR)/eco_grt.rpt w]
puts $channel "nets routed again: $wires with wires, every signal net; clock nets that keep the closed wires: $kept"
close $channel
orfs_write_db $::env(RESULTS_DIR)/3_1_grt.odb
