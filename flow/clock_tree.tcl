# ------------------------------------------------------------------
# clock_tree.tcl : port buffers and macro clock pins before the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_buffers.tcl]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder would give the table macros a tree of their own,
# clocked well ahead of the registers that read them. Their clock pins
# are taken off here, and each gets a driver beside a register leaf once
# the tree is built (clock_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "Macro [$inst getName] has no clock net."
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 962 "Clock pins of [llength $::macro_clock_pins] macros taken off their net."

# Clock wires are estimated as M5 wires, on which the tree is mostly
# routed, in place of the platform's average (19 ohm/um against 51).
set_wire_rc -clock -layer M5
