# SINGLE NETS ROUTED AGAIN: THE SCRATCH COPY
# Routes the nets that flow/lib/net_reroute.py left without wires in its scratch copy, in which every other net is
# special. NET_REROUTE_SCRATCH names the copy's folder and NET_REROUTE_SETTINGS the level's global-route settings.
# A marker left in the copy fails.
set scratch $::env(NET_REROUTE_SCRATCH)
set channel [open $scratch/nets.txt]
set nets [string trim [read $channel]]
close $channel
if {$nets eq ""} {
  utl::info FLW 945 "net reroute: no net to route"
  exit
}

read_lef $scratch/tech.lef
foreach lef [lsort [glob $scratch/cells_*.lef]] {
  read_lef $lef
}
read_def $scratch/scratch.def
source $::env(NET_REROUTE_SETTINGS)
global_route -verbose
set report $scratch/drc.rpt
detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
set markers 0
if {[file exists $report]} {
  set channel [open $report]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
}
utl::info FLW 946 "net reroute: $markers markers in the scratch copy"
if {$markers > 0} {
  utl::error FLW 947 "net reroute: the scratch copy keeps $markers markers ($report)"
}
write_db $scratch/routed.odb
