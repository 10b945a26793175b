# SINGLE NETS ROUTED AGAIN
# Routes the nets that flow/tmem/eco_reroute.py left unrouted in its scratch copy, every other net being special.
set scratch $::env(RESULTS_DIR)/eco_reroute
set channel [open $scratch/nets.txt]
set nets [string trim [read $channel]]
close $channel
if {$nets eq ""} {
  utl::info FLW 955 "reroute: no net to route"
  exit
}

read_lef $scratch/tech.lef
foreach lef [lsort [glob $scratch/cells_*.lef]] {
  read_lef $lef
}
read_def $scratch/scratch.def
source flow/tmem/route.tcl
global_route -verbose
set report $::env(REPORTS_DIR)/5_4_eco_reroute_drc.rpt
detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
set channel [open $report]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
utl::info FLW 956 "reroute: $markers markers in the scratch copy"
if {$markers > 0} {
  utl::error FLW 957 "reroute: the scratch copy keeps $markers markers ($report)"
}
write_db $scratch/routed.odb
