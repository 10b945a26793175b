proc dbu_to_um {value} {
  return [ord::dbu_to_microns $value]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Index of a macro from the last number in its instance name (u_bank3/u_ram, u_queue/g_word[2].u_regfile/u_macro)
proc macro_index {inst} {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {$numbers eq {}} {
    utl::error FLW 905 "No index in [$inst getName]"
  }
  return [lindex $numbers end]
}

# Instances of one macro, by index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    utl::error FLW 906 "No instance of $master_name"
  }
  return [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $found]
}

# Channel on a bank's pin (west) side, from the next macro or the core edge to the bank's keep-out
proc slice_channel {bank} {
  lassign [inst_box $bank] x0 y0 x1 y1
  set west [dbu_to_um [[[ord::get_db_block] getCoreArea] xMin]]
  foreach other [macros_of [[$bank getMaster] getName]] {
    set east [lindex [inst_box $other] 2]
    if {$east <= $x0 && $east + 0.216 > $west} {
      set west [expr {$east + 0.216}]
    }
  }
  return [list $west $y0 [expr {$x0 - 1.08}] $y1]
}
