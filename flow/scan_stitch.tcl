# ------------------------------------------------------------------
# scan_stitch.tcl : nine scan chains stitched by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 8
set band_height 5.4

# ------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" } {
        set next $input
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$port'."
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Flops are walked through horizontal bands, west to east and east to
# west in turn, so that neighbours in a chain are neighbours on the die.
proc serpentine { insts band_height dbu } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / ($band_height * $dbu)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan port. Such a tail trades places with the flop before it.
proc safe_tail { chain } {
  set last [expr { [llength $chain] - 1 }]
  set tail [lindex $chain $last]
  if { $last > 0 && [regexp {\.stage1\$} [$tail getName]] } {
    set chain [lreplace $chain [expr { $last - 1 }] $last $tail [lindex $chain [expr { $last - 1 }]]]
  }
  return $chain
}

set core_order [serpentine [dict get $domains clk] $band_height $dbu]
set total [llength $core_order]
set chains {}
set start 0
for { set index 0 } { $index < $core_chains } { incr index } {
  set length [expr { $total / $core_chains + ($index < $total % $core_chains ? 1 : 0) }]
  lappend chains [safe_tail [lrange $core_order $start [expr { $start + $length - 1 }]]]
  incr start $length
}
lappend chains [safe_tail [serpentine [dict get $domains reg_clk] $band_height $dbu]]

# ------------------------------------------------------------------
# Free the scan outputs
# ------------------------------------------------------------------

# The RTL ties scan_out low. The tie drivers are removed, and any cell
# that is left with no load on its output goes as well.
proc remove_unloaded { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return
      }
    } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 942 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set enable_net [port_net $block scan_en]
set mode_net   [port_net $block scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

set index 0
foreach chain $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    foreach pin {SI SE} {
      if { [[$inst findITerm $pin] getNet] != "NULL" } {
        [$inst findITerm $pin] disconnect
      }
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }

  # The output gate sits at its pin, so that the port's path is short.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $gate setLocation [expr { max([$pin_box xMin], [$core xMin]) }] [$core yMin]
  $gate setPlacementStatus PLACED

  utl::info FLW 943 "Scan chain $index: [llength $chain] flops, tail [[lindex $chain end] getName]."
  incr index
}
