# ------------------------------------------------------------------
# macros.tcl : table macro rows along the north and south edges
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# ------------------------------------------------------------------
# Find the tables
# ------------------------------------------------------------------

set macros [find_tables $block]
set widths [table_widths $macros $dbu]

# ------------------------------------------------------------------
# Place both rows
# ------------------------------------------------------------------

# Macro origins sit on multiples of the M4 pitch (0.048 um) in y, so that
# every M4 pin lies on a routing track in either orientation. Each
# quotient is nudged by a millionth of a pitch, because 43.44 / 0.048
# rounds below 905 and would leave an 84 um macro one track short of the
# north edge.
set m4_pitch  0.048
set zone_edge [west_zone_edge $block]

utl::info FLW 903 [format "West zone %.2f um, rows from x = %.3f um (south) and %.3f um (north)." \
  [expr { $zone_edge - $core_left }] [row_start $block south] [row_start $block north]]

foreach row [list $::south_row $::north_row] side {south north} {
  set x [row_start $block $side]
  set tallest [row_height $row $macros $dbu]
  foreach entry $row {
    set table [lindex $entry 0]
    if { $table == "gap" } {
      set x [expr { $x + $::pin_channel }]
      continue
    }
    set inst [dict get $macros $table]
    set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
    if { $side == "south" } {
      set y [expr { ceil($core_bottom / $m4_pitch - 1e-6) * $m4_pitch + $tallest - $height }]
    } else {
      set y [expr { floor(($core_top - $tallest) / $m4_pitch + 1e-6) * $m4_pitch }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $entry 1]
    $inst setPlacementStatus FIRM
    set x [expr { $x + [dict get $widths $table] }]
  }
}
