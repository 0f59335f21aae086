# ------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone SDC of one mode for the hand-off
# ------------------------------------------------------------------

# The working SDC sources a helper of the sign-off installation, which
# places each port budget on the register nearest the mean clock
# arrival. Here it is sourced once on the hand-off netlist and SPEF,
# with SS, TT and FF loaded and the clocks propagated, and the timer
# writes out the constraints it then holds. The copy carries the chosen
# reference pins as plain values and sources nothing.
set here [file dirname [file normalize [info script]]]
source $here/handoff_platform.tcl

set views    $::env(HANDOFF_DIR)
set mode     $::env(HANDOFF_MODE)
set stepping $::env(HANDOFF_STEPPING)
set corners  {ss tt ff}

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach library [platform_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/efu.v
link_design efu
foreach corner $corners {
  read_spef -corner $corner $views/efu_$corner.spef
}

# ------------------------------------------------------------------
# Working constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $here/../constraints/efu_$mode.sdc

# ------------------------------------------------------------------
# Stand-alone copy
# ------------------------------------------------------------------

set titles {func "functional mode" shift "scan shift mode"}
set written $::env(HANDOFF_WORK)/efu_$mode.written.sdc
write_sdc -no_timestamp $written

set input [open $written r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

# The macro views are read once for each corner under one library name,
# so the timer writes their derates three times, in an order that varies
# from run to run. They are written once each and sorted, so that equal
# layouts give equal files.
set macro_derates [lsort -unique [lsearch -all -inline -regexp $lines {^set_timing_derate .*get_lib_cells}]]
set first [lsearch -regexp $lines {^set_timing_derate .*get_lib_cells}]

set output [open $views/efu_$mode.sdc w]
puts $output "# efu_$mode.sdc : [dict get $titles $mode] constraints of the efu block, stepping $stepping"
puts $output "# Written by scripts/handoff_sdc.tcl from constraints/efu_$mode.sdc on the"
puts $output "# routed netlist, with SPEF at SS, TT and FF and propagated clocks."
set index 0
foreach line $lines {
  if { $index == $first } {
    puts $output [join $macro_derates "\n"]
  }
  if { ![regexp {^set_timing_derate .*get_lib_cells} $line] } {
    puts $output $line
  }
  incr index
}
close $output
