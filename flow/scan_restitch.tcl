# ------------------------------------------------------------------
# scan_restitch.tcl : scan chains regrouped by clock leaf
# ------------------------------------------------------------------

# The chains are stitched by location before the clock tree exists, so
# neighbours in a chain often sit on different leaves and every such link
# needs hold buffers in shift. Once the tree is built, each chain keeps
# its flops and its length, and its flops are regrouped so that those on
# one leaf follow each other, in their old order.
set block [ord::get_db_block]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_scan_flop { inst } {
  string match SDFH* [[$inst getMaster] getName]
}

# The flop whose output reaches a net through buffers, or nothing at a
# scan input port.
proc source_flop { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return $inst
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# The net among a flop's output and its buffered copies whose driver is
# nearest to a cell.
proc nearest_output { flop target } {
  lassign [$target getLocation] x y
  set best [[$flop findITerm QN] getNet]
  lassign [$flop getLocation] bx by
  set best_distance [expr { abs($bx - $x) + abs($by - $y) }]
  set queue [list $best]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set copy [[$inst findITerm Y] getNet]
      lassign [$inst getLocation] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance < $best_distance } {
        set best $copy
        set best_distance $distance
      }
      lappend queue $copy
    }
  }
  return $best
}

proc remove_unloaded { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return 0
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_iterm $net]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      remove_unloaded [$driver getInst]
    }
  }
  return 1
}

set crossings_before 0
set crossings_after  0
set removed 0

for { set index 0 } { $index < 9 } { incr index } {
  set gate [$block findInst "scan_out_gate_$index"]
  if { $gate == "NULL" } {
    utl::error FLW 951 "No output gate of scan chain $index."
  }

  # Trace back from the output gate.
  set chain {}
  set net [[$gate findITerm A] getNet]
  while { 1 } {
    set flop [source_flop $net]
    if { $flop == "NULL" } {
      break
    }
    set chain [linsert $chain 0 $flop]
    set net [[$flop findITerm SI] getNet]
    if { [llength $chain] > 10000 } {
      utl::error FLW 952 "Scan chain $index does not end."
    }
  }
  if { [llength $chain] == 0 } {
    utl::error FLW 953 "Scan chain $index holds no flop."
  }
  set head [[[lindex $chain 0] findITerm SI] getNet]

  # Stable grouping by clock net, in order of first appearance.
  set groups [dict create]
  set previous ""
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr crossings_before
    }
    set previous $leaf
    dict lappend groups $leaf $flop
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  incr crossings_after [expr { [dict size $groups] - 1 }]

  # A chain must not end on a synchronizer's first stage.
  set last [expr { [llength $order] - 1 }]
  if { $last > 0 && [regexp {\.stage1\$} [[lindex $order $last] getName]] } {
    set order [lreplace $order [expr { $last - 1 }] $last [lindex $order $last] [lindex $order [expr { $last - 1 }]]]
  }

  # Old scan inputs are freed first, so that repeaters left without a
  # load can go.
  set old_nets {}
  foreach flop $order {
    set iterm [$flop findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set gate_iterm [$gate findITerm A]
  lappend old_nets [$gate_iterm getNet]
  $gate_iterm disconnect

  [[lindex $order 0] findITerm SI] connect $head
  for { set position 1 } { $position < [llength $order] } { incr position } {
    set flop [lindex $order $position]
    [$flop findITerm SI] connect [nearest_output [lindex $order [expr { $position - 1 }]] $flop]
  }
  $gate_iterm connect [nearest_output [lindex $order end] $gate]

  foreach net [lsort -unique $old_nets] {
    set driver [driver_iterm $net]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      incr removed [remove_unloaded [$driver getInst]]
    }
  }
  utl::info FLW 954 "Scan chain $index: [llength $order] flops on [dict size $groups] clock nets."
}

utl::info FLW 955 "Scan links between clock nets: $crossings_before before, $crossings_after after; $removed repeaters removed."
