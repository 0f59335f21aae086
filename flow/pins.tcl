# ------------------------------------------------------------------
# pins.tcl : port pins on the west, north and south edges
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]
set die_left    [expr { [$die xMin] / double($dbu) }]
set die_bottom  [expr { [$die yMin] / double($dbu) }]
set die_top     [expr { [$die yMax] / double($dbu) }]
set zone_edge   [west_zone_edge $block]

# ------------------------------------------------------------------
# Edge assignment
# ------------------------------------------------------------------

set edge_pins [dict create west {} north {} south {}]
set ::pin_ranks [dict create]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bus  [regsub {\[[0-9]+\]$} $name {}]
  set bit  0
  regexp {\[([0-9]+)\]$} $name -> bit
  set found 0
  foreach edge {west north south} {
    set position [lsearch -exact [dict get $::pin_order $edge] $bus]
    if { $position >= 0 } {
      dict lappend edge_pins $edge $name
      dict set ::pin_ranks $name [expr { $position * 1000 - $bit }]
      set found 1
    }
  }
  if { !$found } {
    utl::error FLW 911 "Port $name has no edge."
  }
}

proc by_rank { a b } {
  return [expr { [dict get $::pin_ranks $a] - [dict get $::pin_ranks $b] }]
}

# ------------------------------------------------------------------
# Place along each edge
# ------------------------------------------------------------------

# Pins go on the routing tracks of their layer (M4 across the west edge,
# M5 across the north and south edges), evenly spread over a span and
# centred in it.
set m4_offset 0.012
set m5_offset 0.012
set track     0.048
set pin_depth 0.240
set pin_width 0.024

proc track_pitch { span count } {
  set tracks [expr { int(floor($span / ($count + 1) / 0.048)) }]
  if { $tracks < 2 } {
    utl::error FLW 912 "$count pins do not fit in [format %.1f $span] um."
  }
  return [expr { $tracks * 0.048 }]
}

set west_pins [lsort -command by_rank [dict get $edge_pins west]]
set pitch [track_pitch [expr { $core_top - $core_bottom }] [llength $west_pins]]
set first [expr { ($core_top + $core_bottom) / 2.0 + ([llength $west_pins] - 1) * $pitch / 2.0 }]
set y [expr { $m4_offset + round(($first - $m4_offset) / $track) * $track }]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list $die_left $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set y [expr { $y - $pitch }]
}

# The register port and scan pins spread over the west zone's north and
# south edges. EFU_PIN_SPAN fixes that width in um where a layout must keep
# the pins of another whose west zone differs.
set span [layout_setting EFU_PIN_SPAN [expr { $zone_edge - $core_left }]]

set north_pins [lsort -command by_rank [dict get $edge_pins north]]
set pitch [track_pitch $span [llength $north_pins]]
set x [expr { $m5_offset + ceil(($core_left + $pitch - $m5_offset) / $track) * $track }]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr { $x + $pitch }]
}

set south_pins [lsort -command by_rank [dict get $edge_pins south]]
set pitch [track_pitch $span [llength $south_pins]]
set x [expr { $m5_offset + ceil(($core_left + $pitch - $m5_offset) / $track) * $track }]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
