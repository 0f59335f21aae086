# ------------------------------------------------------------------
# check_floorplan.tcl : floorplan, spare and scan checks on a layout
# ------------------------------------------------------------------

# Usage: openroad -no_splash -exit scripts/check_floorplan.tcl
# CHECK_DEF and CHECK_FLOORPLAN_DEF name other layouts than the flow's own.
# Every check that cannot run counts as failed.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  $root/build/flow/results/asap7/efu/base
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
source $root/flow/zones.tcl

foreach {variable file} [list CHECK_DEF $results/3_place.def CHECK_FLOORPLAN_DEF $results/2_floorplan.def] {
  if { ![info exists ::env($variable)] } {
    set ::env($variable) $file
  }
}

set passed 0
set failed 0

proc verdict { name ok detail } {
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc finish { } {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

foreach variable {CHECK_DEF CHECK_FLOORPLAN_DEF} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    verdict inputs 0 "$variable does not name a readable DEF"
    finish
  }
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [layout_setting MACRO_NAMES {fakeram_256x64 fakeram7_256x32}] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc area_of { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc is_physical { master } {
  return [expr { [$master isEndCap] || [$master getType] == "CORE_WELLTAP" \
                 || [$master isFiller] }]
}

set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

if { [catch { find_tables $block } tables] } {
  verdict macro_rows 0 "the macros found are not those that the rows list: $tables"
  finish
}
set widths [table_widths $tables $dbu]
set zone_edge [west_zone_edge $block]

set misplaced {}
foreach row [list $::south_row $::north_row] side {south north} {
  set x [row_start $block $side]
  set tallest [row_height $row $tables $dbu]
  foreach entry $row {
    set table [lindex $entry 0]
    if { $table == "gap" } {
      set x [expr { $x + $::pin_channel }]
      continue
    }
    set inst [dict get $tables $table]
    set box [$inst getBBox]
    set step [expr { [level_height $tallest [um [$box dy]]] - [um [$box dy]] }]
    set flush [expr { $side == "south" ? [um [$box yMin]] - [um [$core yMin]] - $step \
                                       : [um [$core yMax]] - [um [$box yMax]] - $step }]
    if { [$inst getOrient] != [lindex $entry 1] || abs([um [$box xMin]] - $x) > 0.001 \
         || $flush < 0 || $flush > 0.05 || ![$inst isFixed] } {
      lappend misplaced "table $table at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    }
    set x [expr { $x + [dict get $widths $table] }]
  }
}

set placed_orients {}
dict for {table inst} $tables {
  lappend placed_orients [$inst getOrient]
}
set orients {}
foreach orient [concat {R0 MY MX R180} [lsort $placed_orients]] {
  if { $orient in $placed_orients && $orient ni $orients } {
    lappend orients $orient
  }
}
if { [llength $orients] > 1 } {
  set orients "[join [lrange $orients 0 end-1] {, }] or [lindex $orients end]"
}
verdict macro_rows [expr { [llength $misplaced] == 0 }] \
  "[dict size $tables] tables, $orients, pin edges on $::pin_channel um channels; off plan: [llength $misplaced] $misplaced"

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set macro_boxes {}
dict for {table inst} $tables {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr { [um [$box xMin]] - $::macro_keepout }] \
                            [expr { [um [$box yMin]] - $::macro_keepout }] \
                            [expr { [um [$box xMax]] + $::macro_keepout }] \
                            [expr { [um [$box yMax]] + $::macro_keepout }]]
}

set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout left bottom right top
    if { [um [$box xMax]] > $left + 0.001 && [um [$box xMin]] < $right - 0.001 \
         && [um [$box yMax]] > $bottom + 0.001 && [um [$box yMin]] < $top - 0.001 } {
      incr intruders
    }
  }
}
verdict keepouts [expr { $intruders == 0 && $unplaced == 0 }] \
  "$intruders cells within $::macro_keepout um of a macro, $unplaced unplaced"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set wrong_pins {}
set signal_ports 0
set edge_pins [dict create west {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if { [lsearch {M8 M9} [[$box getTechLayer] getName]] < 0 } {
          lappend wrong_pins "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_ports
  if { [llength $bpins] != 1 } {
    lappend wrong_pins "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [regexp {^(op_|res_|clk$|rst_n$)} $name] } {
    set ok [expr { [$box xMin] == [$die xMin] && $layer == "M4" }]
    dict lappend edge_pins west [list $name [expr { -[$box yMin] }]]
  } elseif { [regexp {^reg_} $name] } {
    set ok [expr { [$box yMax] == [$die yMax] && $layer == "M5" && [um [$box xMax]] < $zone_edge }]
    dict lappend edge_pins north [list $name [$box xMin]]
  } elseif { [regexp {^scan_} $name] } {
    set ok [expr { [$box yMin] == [$die yMin] && $layer == "M5" && [um [$box xMax]] < $zone_edge }]
    dict lappend edge_pins south [list $name [$box xMin]]
  } else {
    set ok 0
  }
  if { !$ok } {
    lappend wrong_pins "$name on $layer at [um [$box xMin]] [um [$box yMin]]"
  }
}

# Along each edge, from its north or west end, buses follow the order of
# the pin script and bits run from the most significant.
set unordered {}
dict for {edge pins} $edge_pins {
  set last_rank -1e9
  foreach pin [lsort -integer -index 1 $pins] {
    set name [lindex $pin 0]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    set rank [expr { [lsearch -exact [dict get $::pin_order $edge] [regsub {\[[0-9]+\]$} $name {}]] * 1000 - $bit }]
    if { $rank <= $last_rank } {
      lappend unordered $name
    }
    set last_rank $rank
  }
}
set detail "$signal_ports signal ports, supply pins on M8 and M9; off their edge: [llength $wrong_pins] [lrange $wrong_pins 0 4]"
if { [llength $unordered] > 0 } {
  append detail "; out of order: [llength $unordered] [lrange $unordered 0 4]"
}
verdict pin_edges [expr { [llength $wrong_pins] == 0 && [llength $unordered] == 0 }] $detail

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

set port_registers 0
set farthest_register 0.0
set distant {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(op_|res_)} [$bterm getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach inst [port_registers $bterm] {
    set box [$inst getBBox]
    set distance [expr { hypot([um [expr { ([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax]) }]] / 2.0, \
                               [um [expr { ([$box yMin] + [$box yMax]) - ([$pin_box yMin] + [$pin_box yMax]) }]] / 2.0) }]
    incr port_registers
    set farthest_register [expr { max($farthest_register, $distance) }]
    if { $distance > $::port_register_reach } {
      lappend distant [$inst getName]
    }
  }
}
verdict port_registers [expr { $port_registers > 0 && [llength $distant] == 0 }] \
  [format "%d operand and result registers, farthest %.1f um from its pin, %d beyond %.0f um %s" \
    $port_registers $farthest_register [llength $distant] $::port_register_reach [lrange $distant 0 2]]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set config [open $root/flow/config.mk]
set text [read $config]
close $config
set lowest ""
set highest ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> lowest
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> highest

set stray 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set level [[$shape getTechLayer] getRoutingLevel]
      if { $level < 2 || $level > 7 } {
        incr stray
      }
    }
  }
}
verdict routing_layers [expr { $lowest == "M2" && $highest == "M7" && $stray == 0 }] \
  "flow signal layers $lowest to $highest, $stray signal wires outside M2 to M7"

# ------------------------------------------------------------------
# Utilization at the start
# ------------------------------------------------------------------

# The floorplan's own cells, taps included, are read from its DEF, and the
# spares from the placed layout, since they join after global placement.
set spare_area 0.0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group role] } {
    set spare_area [expr { $spare_area + [area_of [$inst getMaster]] }]
    dict lappend spare_groups $group $inst
  }
}

set start_area 0.0
set unknown 0
set floorplan [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while { [gets $floorplan line] >= 0 } {
  if { [regexp {^COMPONENTS } $line] } {
    set in_components 1
  } elseif { [regexp {^END COMPONENTS} $line] } {
    break
  } elseif { $in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      incr unknown
    } else {
      set start_area [expr { $start_area + [area_of $master] }]
    }
  }
}
close $floorplan

set utilization [expr { ($start_area + $spare_area) / $core_area }]
verdict utilization [expr { $unknown == 0 && abs($utilization - $::utilization_aim) <= $::utilization_band }] \
  [format "%.1f%% at the start (cells, taps, macros and spares over %.0f um2), aim %.0f%% +- %.0f" \
    [expr { 100 * $utilization }] $core_area [expr { 100 * $::utilization_aim }] \
    [expr { 100 * $::utilization_band }]]

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# A layout of a metal-only stepping has connected some spares, so there
# only the groups' cells are held to the list.
set spares_may_connect [expr { [info exists ::env(CHECK_STEPPING)] && $::env(CHECK_STEPPING) in {B C} }]
set expected {AO22x1 1 BUFx2 1 INVx1 3 NAND2x1 2 NOR2x1 2 SDFHx1 1 TIELOx1 1 XOR2x1 1}
set bad_groups {}
set connected_groups {}
set centres {}
dict for {group members} $spare_groups {
  set counts [dict create]
  set tie_net "NULL"
  set left 1e9
  set right -1e9
  set y 0
  foreach inst $members {
    set cell [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    dict incr counts $cell
    if { $cell == "TIELOx1" } {
      set tie_net [[$inst findITerm L] getNet]
    }
    lassign [$inst getLocation] x y
    set left  [expr { min($left, [um $x]) }]
    set right [expr { max($right, [um $x] + [um [[$inst getMaster] getWidth]]) }]
  }
  set tied 1
  foreach inst $members {
    set cell [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $cell == "SDFHx1" && $pin != "D" } {
        continue
      }
      if { [$iterm getNet] == "NULL" || [$iterm getNet] != $tie_net } {
        set tied 0
      }
    }
  }
  set sorted [lsort -stride 2 [dict get $counts]]
  if { !$tied } {
    lappend connected_groups $group
  }
  if { $sorted != $expected || (!$tied && !$::spares_may_connect) } {
    lappend bad_groups "$group {$sorted} tied $tied"
  }
  lappend centres [list [expr { ($left + $right) / 2.0 }] [um $y]]
}
verdict spare_groups [expr { [dict size $spare_groups] > 0 && [llength $bad_groups] == 0 }] \
  "[dict size $spare_groups] groups of 2 NAND2, 2 NOR2, 3 INV, AO22, XOR2, BUF, scan flop, tie; wrong: [llength $bad_groups] [lrange $bad_groups 0 2]; with connected spares: [llength $connected_groups] [lrange $connected_groups 0 5]"

set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [is_physical $master] || [string match spare_* [$inst getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [area_of $master] }]
  set box [$inst getBBox]
  lappend cells [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                      [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

set share [expr { $cell_area > 0 ? $spare_area / $cell_area : 0 }]
verdict spare_share [expr { $share >= $::spare_share_min && $share <= $::spare_share_max }] \
  [format "%.2f%% of %.0f um2 of cells (%.0f um2 of spares)" [expr { 100 * $share }] $cell_area $spare_area]

# Groups are bucketed by the reach, so that a group within reach of a
# cell always lies in the cell's bucket or a neighbouring one.
set buckets [dict create]
foreach centre $centres {
  lassign $centre x y
  dict lappend buckets "[expr { int($x / $::spare_reach) }],[expr { int($y / $::spare_reach) }]" $centre
}
set farthest 0.0
set beyond 0
foreach cell $cells {
  lassign $cell x y
  set column [expr { int($x / $::spare_reach) }]
  set row    [expr { int($y / $::spare_reach) }]
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }],[expr { $row + $dy }]"
      if { [dict exists $buckets $key] } {
        foreach centre [dict get $buckets $key] {
          lassign $centre gx gy
          set nearest [expr { min($nearest, hypot($x - $gx, $y - $gy)) }]
        }
      }
    }
  }
  if { $nearest > $::spare_reach } {
    incr beyond
  } else {
    set farthest [expr { max($farthest, $nearest) }]
  }
}
verdict spare_reach [expr { [llength $cells] > 0 && $beyond == 0 }] \
  [format "largest distance to a group %.1f um over %d cells, %d beyond %.0f um" \
    $farthest [llength $cells] $beyond $::spare_reach]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Port that drives a pin, through repeaters and clock gates.
proc source_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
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
      if { [$inst findITerm $pin] != "NULL" } {
        set next [$inst findITerm $pin]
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

# Scan inputs reached from a net through repeaters, and the scan output
# port if the net feeds one of the output gates.
proc scan_loads { net } {
  set found {}
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin == "SI" } {
          lappend found $inst
        } elseif { [string match scan_out_gate_* [$inst getName]] } {
          lappend found $inst
        } elseif { [is_repeater $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^(DFF|ASYNC_DFF|SDF)} $master_name] } {
    lappend plain_flops [$inst getName]
  }
}

# One chain for each scan input. The last holds the reg_clk flops and the
# others the clk flops.
set chains 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr chains
  }
}

set chain_problems {}
set lengths {}
for { set index 0 } { $index < $chains } { incr index } {
  set clock [expr { $index < $chains - 1 ? "clk" : "reg_clk" }]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set length 0
  set tail ""
  set net [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
  set ended 0
  while { $net != "NULL" && !$ended } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      lappend chain_problems "chain $index forks or stops after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if { [string match scan_out_gate_* [$inst getName]] } {
      set gate_out [[$inst findITerm Y] getNet]
      set mode [source_port [$inst findITerm B]]
      set ports {}
      foreach port [$gate_out getBTerms] {
        lappend ports [$port getName]
      }

      # A routed layout has an output buffer between the gate and the port.
      foreach iterm [$gate_out getITerms] {
        set buffer [$iterm getInst]
        if { [$iterm isInputSignal] && [is_repeater $buffer] } {
          foreach port [[[$buffer findITerm Y] getNet] getBTerms] {
            lappend ports [$port getName]
          }
        }
      }
      if { $mode != "scan_mode" || [llength $ports] != 1 || [lindex $ports 0] != "scan_out\[$index\]" } {
        lappend chain_problems "chain $index ends on $ports gated by '$mode'"
      }
      set ended 1
      break
    }
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] } {
      lappend chain_problems "chain $index reaches $name again"
      break
    }
    dict set scan_flops $name 1
    if { [source_port [$inst findITerm CLK]] != $clock } {
      lappend chain_problems "chain $index holds $name on another clock"
    }
    if { [source_port [$inst findITerm SE]] != "scan_en" } {
      lappend chain_problems "$name has no scan_en"
    }
    incr length
    set tail $name
    set net [[$inst findITerm QN] getNet]
  }
  if { !$ended } {
    lappend chain_problems "chain $index does not reach scan_out\[$index\]"
  }
  if { [regexp {\.stage1\$} $tail] } {
    lappend chain_problems "chain $index ends on the synchronizer stage $tail"
  }
  lappend lengths $length
}

set unchained 0
dict for {name seen} $scan_flops {
  if { !$seen } {
    incr unchained
  }
}
set core_lengths [lrange $lengths 0 end-1]
if { [llength $core_lengths] == 0 } {
  lappend chain_problems "$chains scan inputs"
  set core_lengths 0
}
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
set plain_outside {}
foreach name $plain_flops {
  if { ![regexp {^u_(core|reg)_reset_sync\.} $name] } {
    lappend plain_outside $name
  }
}
verdict scan_chains [expr { [llength $chain_problems] == 0 && $unchained == 0 && $spread <= 1 \
                            && [llength $plain_outside] == 0 && [dict size $scan_flops] > 0 }] \
  "lengths $lengths, $unchained scan flops outside chains, [llength $plain_outside] plain flops outside the reset synchronizers, [llength $chain_problems] faults [lrange $chain_problems 0 3]"

finish
