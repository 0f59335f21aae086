# ------------------------------------------------------------------
# macros.tcl : table macro rows along the north and south edges
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left [expr { [$core xMin] / double($dbu) }]

# ------------------------------------------------------------------
# Find the tables
# ------------------------------------------------------------------

set macros [find_tables $block]
set widths [table_widths $macros $dbu]

# ------------------------------------------------------------------
# Track offsets
# ------------------------------------------------------------------

# Track pitch of the pin layer, and the remainder of that pitch in dbu
# that a macro's lower edge must keep, so that every signal pin is
# centred on a track. A mirror about the horizontal axis (MX, R180) takes
# a pin centre at c to the macro height less c, which puts the fakeram
# pins half a pitch off the tracks that suit R0 and MY.
proc track_offset { inst orient } {
  set block  [$inst getBlock]
  set master [$inst getMaster]
  set height [$master getHeight]
  set offsets {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getDirection] != "HORIZONTAL" } {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if { $grid == "NULL" || [$grid getNumGridPatternsY] != 1 } {
          utl::error FLW 904 "Layer [$layer getName] has no single track pattern for the pins of [$master getName]."
        }
        lassign [$grid getGridPatternY 0] origin count pitch
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        switch $orient {
          R0 - MY   { }
          MX - R180 { set centre [expr { $height - $centre }] }
          default   { utl::error FLW 905 "Macro [$inst getName] in $orient: rows take R0, MY, MX or R180." }
        }
        lappend offsets [list $pitch [expr { ($origin - $centre) % $pitch }]]
      }
    }
  }
  set offsets [lsort -unique $offsets]
  if { [llength $offsets] != 1 } {
    utl::error FLW 906 "Pins of [$master getName] in $orient fall on no common track offset: $offsets."
  }
  return [lindex $offsets 0]
}

# ------------------------------------------------------------------
# Place both rows
# ------------------------------------------------------------------

set zone_edge [west_zone_edge $block]

utl::info FLW 903 [format "West zone %.2f um, rows from x = %.3f um (south) and %.3f um (north)." \
  [expr { $zone_edge - $core_left }] [row_start $block south] [row_start $block north]]

# Each macro is lined up with the tallest of its row on the side away
# from the core edge, then moved towards that side onto its track offset.
foreach row [list $::south_row $::north_row] side {south north} {
  set x [row_start $block $side]
  set tallest [expr { round([row_height $row $macros $dbu] * $dbu) }]
  foreach entry $row {
    set table [lindex $entry 0]
    if { $table == "gap" } {
      set x [expr { $x + $::pin_channel }]
      continue
    }
    set inst   [dict get $macros $table]
    set orient [lindex $entry 1]
    set height [[$inst getMaster] getHeight]
    lassign [track_offset $inst $orient] pitch offset
    if { $side == "south" } {
      set y [expr { [$core yMin] + [level_height $tallest $height] - $height }]
      set y [expr { $y + ($offset - $y) % $pitch }]
    } else {
      set y [expr { [$core yMax] - [level_height $tallest $height] }]
      set y [expr { $y - ($y - $offset) % $pitch }]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr { $y / double($dbu) }]] \
      -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr { $x + [dict get $widths $table] }]
  }
}
