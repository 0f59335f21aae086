# ------------------------------------------------------------------
# spares.tcl : spare cell groups on a regular grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------

# ASAP7 has no MUX2, so each group holds an AO22 and a third inverter for
# its select in place of one.
set flavor L
set group {
  nand2_0 NAND2x1  nand2_1 NAND2x1
  nor2_0  NOR2x1   nor2_1  NOR2x1
  inv_0   INVx1    inv_1   INVx1    inv_2 INVx1
  ao22    AO22x1   xor2    XOR2x1   buf   BUFx2
  flop    SDFHx1   tie     TIELOx1
}

set group_width 0.0
set group_area  0.0
dict for {role cell} $group {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
  if { $master == "NULL" } {
    utl::error FLW 931 "Spare cell ${cell}_ASAP7_75t_$flavor is not in the library."
  }
  dict set masters $role $master
  set width [expr { [$master getWidth] / double($dbu) }]
  set group_width [expr { $group_width + $width }]
  set group_area  [expr { $group_area + $width * [$master getHeight] / double($dbu) }]
}

# ------------------------------------------------------------------
# Cell area and keep-outs
# ------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  }
}

set core [$block getCoreArea]
set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]
set core_area   [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]
set row_height  0.27
set site_width  0.054

# A group's origin must stay outside these boxes, so that none of its
# cells enters a macro keep-out.
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr { [$box xMin] / double($dbu) - $::macro_keepout - $group_width }] \
      [expr { [$box yMin] / double($dbu) - $::macro_keepout - $row_height }] \
      [expr { [$box xMax] / double($dbu) + $::macro_keepout }] \
      [expr { [$box yMax] / double($dbu) + $::macro_keepout }]]
  }
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Nearest point to x y that lies outside every blocked box and inside the
# core, or nothing.
proc clear_spot { x y blocked left bottom right top width } {
  set candidates [list [list $x $y]]
  foreach box $blocked {
    lassign $box box_left box_bottom box_right box_top
    if { $x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top } {
      lappend candidates [list $box_left $y] [list $box_right $y] \
                         [list $x $box_bottom] [list $x $box_top]
    }
  }
  set best {}
  set best_distance 1e9
  foreach candidate $candidates {
    lassign $candidate cx cy
    if { $cx < $left || $cx + $width > $right || $cy < $bottom || $cy > $top - 0.27 } {
      continue
    }
    set inside 0
    foreach box $blocked {
      lassign $box box_left box_bottom box_right box_top
      if { $cx > $box_left + 0.001 && $cx < $box_right - 0.001 \
           && $cy > $box_bottom + 0.001 && $cy < $box_top - 0.001 } {
        set inside 1
      }
    }
    set distance [expr { hypot($cx - $x, $cy - $y) }]
    if { !$inside && $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Grid points over the whole core at one pitch. A point that falls on a
# macro moves to the macro's nearest edge, so that cells beside the macros
# keep a group within reach, and a point that then crowds another is
# dropped.
proc spare_spots { pitch blocked left bottom right top width } {
  set columns  [expr { int(floor(($right - $left) / $pitch)) }]
  set rows     [expr { int(floor(($top - $bottom) / $pitch)) }]
  set x_margin [expr { ($right - $left - ($columns - 1) * $pitch - $width) / 2.0 }]
  set y_margin [expr { ($top - $bottom - ($rows - 1) * $pitch) / 2.0 }]
  set spots {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $left + $x_margin + $column * $pitch }]
      set y [expr { $bottom + $y_margin + $row * $pitch }]
      set spot [clear_spot $x $y $blocked $left $bottom $right $top $width]
      if { $spot == {} } {
        continue
      }
      set crowded 0
      foreach other $spots {
        if { hypot([lindex $spot 0] - [lindex $other 0], [lindex $spot 1] - [lindex $other 1]) < $pitch / 2.0 } {
          set crowded 1
        }
      }
      if { !$crowded } {
        lappend spots $spot
      }
    }
  }
  return $spots
}

# ------------------------------------------------------------------
# Pitch from the area share
# ------------------------------------------------------------------

# The share sets the number of groups. The pitch starts from the share
# spread over the whole core and shrinks until the grid holds that many.
set wanted [expr { int(ceil($::spare_share_aim * $cell_area / $group_area)) }]
set pitch  [expr { sqrt($core_area / $wanted) }]
set spots  [spare_spots $pitch $blocked $core_left $core_bottom $core_right $core_top $group_width]
while { [llength $spots] < $wanted } {
  set pitch [expr { $pitch * 0.99 }]
  set spots [spare_spots $pitch $blocked $core_left $core_bottom $core_right $core_top $group_width]
}
utl::info FLW 932 [format "Spare groups: %d of %.3f um2 for %.1f%% of %.0f um2, pitch %.2f um." \
  [llength $spots] $group_area [expr { 100.0 * $::spare_share_aim }] $cell_area $pitch]

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set count 0

foreach spot $spots {
  lassign $spot x y
  set x [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
  set y [expr { $core_bottom + round(($y - $core_bottom) / $row_height) * $row_height }]

  set prefix [format "spare_%03d" $count]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  dict for {role master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    set x [expr { $x + [$master getWidth] / double($dbu) }]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [[$iterm getMTerm] getName]
        if { $role == "flop" && $pin == "CLK" } {
          $iterm connect $clock_net
        } elseif { $role != "flop" || $pin == "D" } {
          $iterm connect $tie_net
        }
      }
    }
    if { $role == "tie" } {
      [$inst findITerm L] connect $tie_net
    }
    # The flop stays free for the clock tree, which cannot reach a
    # dont_touch flop.
    if { $role != "flop" } {
      $inst setDoNotTouch 1
    }
  }
  incr count
}

utl::info FLW 933 "Spare groups placed: $count."
