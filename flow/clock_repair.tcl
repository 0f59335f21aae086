# ------------------------------------------------------------------
# clock_repair.tcl : macro clock drivers, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------

# A leaf is a buffer output that drives register clock pins and reaches
# its clock port through buffers alone, so it is neither gated nor
# inverted. Each macro is clocked beside the leaf with a cell nearest its
# clock pin, which keeps the added wire short.
proc clock_leaf_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [is_register [$iterm getInst]] } {
      lappend sinks [$iterm getInst]
    }
  }
  if { $sinks == {} || $driver == {} || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  set root [clock_leaf_root $net]
  if { $root != {} } {
    lappend leaves [list $net [concat [list $driver] $sinks] $root]
  }
}

set dbu     [$block getDbUnitsPerMicron]
set keepout [expr { round($::macro_keepout * $dbu) }]
set macro_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set port  [[lindex [[$block findNet $net_name] getBTerms] 0] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net members root
    if { $root != $port } {
      continue
    }
    foreach member $members {
      lassign [$member getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 963 "No $port leaf for the clock pin of $inst_name."
  }

  # The macro gets a driver of its own beside the leaf's buffer, on the
  # leaf's input net. Its clock pin takes 25 fF, which on the leaf itself
  # slowed the register clocks there past the 60 ps slew limit.
  set leaf_buffer [lindex $best 1 0]
  set parent [[$leaf_buffer findITerm A] getNet]
  set table  [table_number $inst_name]
  set driver [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$table]
  set clock_net [odb::dbNet_create $block clknet_macro_$table]
  $clock_net setSigType CLOCK
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $clock_net
  $iterm connect $clock_net

  set box [$inst getBBox]
  set width [$macro_clock_master getWidth]
  if { [$inst getOrient] in {R0 MX} } {
    set x [expr { [$box xMin] - $keepout - $width }]
  } else {
    set x [expr { [$box xMax] + $keepout }]
  }
  $driver setLocation $x [expr { int($pin_y) }]
  $driver setPlacementStatus PLACED
  utl::info FLW 964 [format "%s clock from %s, beside %s, %.1f um from its nearest cell." \
    $inst_name [$parent getName] [$leaf_buffer getName] [expr { $best_distance / double($dbu) }]]
}

global_connect

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# ------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(EFU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup and hold at both corners
# ------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement

# ------------------------------------------------------------------
# Port registers after repair
# ------------------------------------------------------------------

# The repair's buffers can crowd the west edge so much that legalization
# pushes an operand or result register out of its pin's reach. Such a
# register is put back on the legal site level with its pin and held
# there while the placer moves the cells around it.
proc register_distance { inst bterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  expr { hypot(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0,
               ([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0) / $dbu }
}

set stray {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(op_|res_)} [$bterm getName]] } {
    continue
  }
  foreach inst [port_registers $bterm] {
    if { [register_distance $inst $bterm] > $::port_register_reach } {
      lappend stray $inst $bterm
    }
  }
}

foreach {inst bterm} $stray {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set nearest {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set gap [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) }]
    if { $nearest == {} || $gap < [lindex $nearest 0] } {
      set nearest [list $gap $row]
    }
  }
  set row  [lindex $nearest 1]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation [expr { $row_x + $site * 8 }] $row_y
  $inst setPlacementStatus FIRM
}
if { [llength $stray] > 0 } {
  detailed_placement
  foreach {inst bterm} $stray {
    $inst setPlacementStatus PLACED
    utl::info FLW 967 [format "%s put back %.1f um from its pin." [$inst getName] [register_distance $inst $bterm]]
  }
}
utl::info FLW 968 "Port registers beyond reach after repair: [expr { [llength $stray] / 2 }]."
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew
