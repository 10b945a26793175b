# CLOCK GATES
source flow/lib/gate_split.tcl

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart from the flops, which clocks them
# far from the registers that they talk to. Their clock pins leave the clock net here and join the register tree
# after it is built (post_cts.tcl). MACRO_CLOCK_PINS names them as MASTER/PIN.
# A clock net's root is traced through buffers and inverters to the clock port. Behind a clock gate the gated net
# itself is the root, so a macro never joins a gated branch.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return [$net getName]
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : {}}] {
    lassign [split $pattern /] master_pattern pin_name
    if {![string match $master_pattern $master]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "[$inst getName] has no connected clock pin $pin_name"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [clock_root [$iterm getNet]]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins taken off the clock net before the tree"

# A level with a clock structure of its own builds it here, ahead of the tree builder.
if {[info exists ::env(CLOCK_PRE_TCL)]} {
  source $::env(CLOCK_PRE_TCL)
}
