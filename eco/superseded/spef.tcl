# PARASITICS OF THE NEW CELLS
# The netlist stage makes new cells and nets in the top module under names that carry a slash (eco_u_slice7/_4292_).
# write_spef leaves that slash bare, so read_spef took it as a hierarchy divider, found no such instance
# (STA-1648, over 1,000 warnings in run 106) and left the wire on the new cells' pins out of the flow's timing and
# the views. The slash of every name that starts with eco_ is escaped in the name map, as SPEF writes a slash
# inside a flat name (clknet_0_u_slice7\/read_clock...).
proc eco_write_spef {path} {
  write_spef $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "*NAME_MAP" $text]
  set end [string first "*PORTS" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 963 "ECO: $path has no name map followed by ports"
  }
  set lines {}
  set escaped 0
  foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
    if {[regexp {^(\*[0-9]+ )(eco_\S*)$} $line -> index name] && [regexp {[^\\]/} $name]} {
      regsub -all {([^\\])/} $name {\1\\/} name
      set line "$index$name"
      incr escaped
    }
    lappend lines $line
  }
  set channel [open $path w]
  puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
  puts -nonewline $channel [join $lines \n]
  puts -nonewline $channel [string range $text $end end]
  close $channel
  utl::info FLW 964 "ECO: $escaped names of new cells and nets escaped in $path"
}
