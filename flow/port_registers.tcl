# ------------------------------------------------------------------
# port_registers.tcl : port and table capture registers at their pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] zones.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set gap   [expr { round(0.2 * $dbu) }]

# Global placement pulls these registers towards their logic. They are put
# back level with their pins, and the detailed placer then finds them legal
# sites there, so that no logic stands between a pin and its register.

# ------------------------------------------------------------------
# Operand and result registers
# ------------------------------------------------------------------

set port_moved 0
set x [expr { [$core xMin] + 2 * $gap }]
foreach bterm [$block getBTerms] {
  if { ![regexp {^(op_|res_)} [$bterm getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set y [expr { max([$core yMin], min([$core yMax] - round(0.27 * $dbu), $y)) }]
  foreach inst [port_registers $bterm] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr port_moved
  }
}

# ------------------------------------------------------------------
# Table read capture registers
# ------------------------------------------------------------------

# Each capture register goes into the pin channel beside its macro, just
# outside the keep-out and level with the read data pin.
set keepout [expr { round($::macro_keepout * $dbu) }]
set capture_moved 0
dict for {table macro} [find_tables $block] {
  set box [$macro getBBox]
  set west_pins [expr { [$macro getOrient] in {R0 MX} }]
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    foreach inst [registers_on [$iterm getNet] 1] {
      set width [[$inst getMaster] getWidth]
      if { $west_pins } {
        set x [expr { [$box xMin] - $keepout - $gap - $width }]
      } else {
        set x [expr { [$box xMax] + $keepout + $gap }]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr capture_moved
    }
  }
}

utl::info FLW 951 "Registers moved to their pins: $port_moved at ports, $capture_moved at table macros."
