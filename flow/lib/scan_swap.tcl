# SCAN FLOPS
# Every DFFHQNx<n> becomes the scan flop SDFHx<n> of the same Vt, with the same name, so that equivalence matches
# registers by name. SE goes to scan_en. Until the chains are stitched by location, SI takes the flop's own QN,
# which keeps the flop local and loads no long net.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

utl::info FLW 920 "Scan swap: $swapped flops to SDFH, $kept kept out of the chains"
