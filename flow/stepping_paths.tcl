# ------------------------------------------------------------------
# stepping_paths.tcl : slack at the points of a metal-only change
# ------------------------------------------------------------------

# One corner and one mode a session, on a final database and its
# extracted parasitics, so that the steppings before and after are read
# alike.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]

proc shown { pin kind } {
  if { [llength [get_pins -quiet $pin]] == 0 } {
    return "-"
  }
  set value [get_property [get_pins $pin] $kind]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return "-"
  }
  format %.1f $value
}

set stream [open $::env(PATHS_POINTS)]
set points [split [string trim [read $stream]] "\n"]
close $stream

set out [open $::env(PATHS_OUT) w]
foreach pin $points {
  puts $out [format "point %s %s %s" $pin [shown $pin slack_max] [shown $pin slack_min]]
}

# Paths that the change names, one a line: a label, the cells or ports
# they start from, a pin they pass and the cells they end at, separated
# by tabs, of which the pin or the end may be empty
proc path_slack { from through to kind } {
  set arguments [list -path_delay $kind]
  set starts [concat [get_cells -quiet $from] [get_ports -quiet $from]]
  if { [llength $starts] == 0 } {
    return "-"
  }
  lappend arguments -from $starts
  if { $through != "" } {
    set pins [get_pins -quiet $through]
    if { [llength $pins] == 0 } {
      return "-"
    }
    lappend arguments -through $pins
  }
  if { $to != "" } {
    set ends [get_cells -quiet $to]
    if { [llength $ends] == 0 } {
      return "-"
    }
    lappend arguments -to $ends
  }
  set found [find_timing_paths {*}$arguments]
  if { [llength $found] == 0 } {
    return "-"
  }
  set value [get_property [lindex $found 0] slack]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return "-"
  }
  format %.1f $value
}

if { [info exists ::env(PATHS_NAMED)] && [file exists $::env(PATHS_NAMED)] } {
  set stream [open $::env(PATHS_NAMED)]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] label from through to
    puts $out [format "path %s %s %s" $label [path_slack $from $through $to max] [path_slack $from $through $to min]]
  }
  close $stream
}

# The new flop's clock arrival against the other registers of its leaf
proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set flop [$block findInst $::env(PATHS_FLOP)]
if { $flop == "NULL" } {
  utl::error FLW 995 "no instance $::env(PATHS_FLOP)"
}
set leaf [[$flop findITerm CLK] getNet]
set arrivals {}
foreach iterm [$leaf getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" && [$iterm getInst] != $flop } {
    lappend arrivals [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach value $arrivals {
  set total [expr { $total + $value }]
}
puts $out [format "clock %s %s %.1f %d %.1f %.1f %.1f" [$flop getName] [$leaf getName] \
  [get_property [get_pins [$flop getName]/CLK] arrival_max_rise] [llength $arrivals] \
  [lindex $arrivals 0] [expr { $total / [llength $arrivals] }] [lindex $arrivals end]]
close $out
