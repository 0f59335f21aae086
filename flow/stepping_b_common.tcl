# ------------------------------------------------------------------
# stepping_b_common.tcl : queries and edits of the stepping B scripts
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set touched  [dict create]
set original [dict create]

proc fail { message } {
  utl::error FLW 981 "Stepping B: $message"
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

# Registers keep their RTL name, with a suffix that synthesis gives by
# the kind of flop, so they are found by the RTL name alone.
proc find_register { name } {
  if { ![info exists ::registers] } {
    set ::registers [dict create]
    foreach inst [$::block getInsts] {
      if { [[$inst getMaster] isSequential] } {
        set plain [string map {\\ ""} [$inst getName]]
        dict lappend ::registers [lindex [split $plain "\$"] 0] $inst
      }
    }
  }
  if { ![dict exists $::registers $name] } {
    fail "no register $name"
  }
  set found [dict get $::registers $name]
  if { [llength $found] != 1 } {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of { inst pin } {
  set net [[pin_of $inst $pin] getNet]
  if { $net == "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    fail "no net $name"
  }
  return $net
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Moves one pin to another net and notes both nets for routing, and the
# pin's first net so that a trial can be undone. Spare gates are
# dont_touch, and stay so once connected.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { ![dict exists $::original $iterm] } {
    dict set ::original $iterm $old
  }
  if { $old != "NULL" } {
    dict set ::touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

# Puts every moved pin back on its first net.
proc undo_connections { } {
  dict for {iterm net} $::original {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if { $net != "NULL" } {
      $iterm connect $net
    }
    $inst setDoNotTouch $held
  }
  set ::original [dict create]
  set ::touched  [dict create]
}

# A trial reuses the nets that an earlier trial made.
proc new_net { name } {
  set net [$::block findNet $name]
  if { $net != "NULL" } {
    if { ![info exists ::trial_nets] || $name ni $::trial_nets } {
      fail "net $name exists already"
    }
    return $net
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::trial_nets $name
  return $net
}

# Copies of a net through buffers and inverter pairs, with their
# polarity, so that a new load can take the nearest copy.
proc copies_of { net } {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^BUF} $master] } {
        set next [list [net_of $inst Y] $parity]
      } elseif { [regexp {^INV} $master] } {
        set next [list [net_of $inst Y] [expr { 1 - $parity }]]
      } else {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# The copies of a net with the given polarity, nearest to a point first.
# Copies at the same distance keep their order of discovery.
proc copies_by_distance { net parity point count } {
  set ranked {}
  foreach entry [copies_of $net] {
    lassign $entry copy copy_parity
    if { $copy_parity != $parity } {
      continue
    }
    set driver [driver_of $copy]
    if { $driver == "NULL" } {
      continue
    }
    lappend ranked [list $copy [distance [center $driver] $point]]
  }
  if { [llength $ranked] == 0 } {
    fail "no copy of [$net getName] with polarity $parity"
  }
  set nets {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr { $count - 1 }]] {
    lappend nets [lindex $entry 0]
  }
  return $nets
}

proc nearest_copy { net parity point } {
  lindex [copies_by_distance $net $parity $point 1] 0
}

proc fanin_insts { net depth } {
  set found {}
  set driver [driver_of $net]
  if { $driver == "NULL" || $depth == 0 || [[$driver getMaster] isSequential] } {
    return $found
  }
  lappend found $driver
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found {*}[fanin_insts [$iterm getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

proc fanin_registers { net depth } {
  set found {}
  set driver [driver_of $net]
  if { $driver == "NULL" || $depth == 0 } {
    return $found
  }
  if { [[$driver getMaster] isSequential] } {
    return [list [$driver getName]]
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found {*}[fanin_registers [$iterm getNet] [expr { $depth - 1 }]]
    }
  }
  return [lsort -unique $found]
}

proc midpoint { args } {
  set x 0.0
  set y 0.0
  foreach inst $args {
    lassign [center $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  list [expr { $x / [llength $args] }] [expr { $y / [llength $args] }]
}

# ------------------------------------------------------------------
# Threshold bits 1 and 0
# ------------------------------------------------------------------

# The flow gives every load of a tie net its own tie cell, so the loads
# of the wrapper's bits are read from the synthesized netlist, where the
# wrapper's cells still drive them. Each load moves to the nearest
# tie-low output.
proc connect_threshold { } {
  set stream [open $::env(ECO_SYNTH_NETLIST)]
  set synthesized [read $stream]
  close $stream

  set statements [split $synthesized ";"]
  set threshold_loads {}
  foreach bit {0 1} {
    set pattern "u_oor_threshold\\.g_bit\\\[$bit\\\]\\.g_high\\.u_tie\\s*\\(\\s*\\.H\\((\[^)\]*)\\)"
    if { ![regexp $pattern $synthesized -> tie_net] } {
      fail "threshold bit $bit has no tie-high cell in the synthesized netlist"
    }
    set tie_net [string trim $tie_net]
    foreach statement $statements {
      if { [string first $tie_net $statement] < 0 || ![regexp {^\s*\S+\s+(\S+)\s*\(} $statement -> inst_name] } {
        continue
      }
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $statement] {
        if { $net == $tie_net && $pin != "H" } {
          lappend threshold_loads [list [string trimleft $inst_name \\] $pin $bit]
        }
      }
    }
  }
  if { [llength $threshold_loads] == 0 } {
    fail "the threshold's bits 1 and 0 have no loads"
  }

  set tie_low_cells {}
  foreach inst [$::block getInsts] {
    if { [string match TIELO* [[$inst getMaster] getName]] } {
      lappend tie_low_cells $inst
    }
  }

  set ::threshold_pins {}
  foreach load $threshold_loads {
    lassign $load inst_name pin bit
    set inst  [find_inst $inst_name]
    set iterm [pin_of $inst $pin]
    set tie   [driver_of [$iterm getNet]]
    if { $tie == "NULL" || ![string match TIEHI* [[$tie getMaster] getName]] } {
      fail "$inst_name/$pin (threshold bit $bit) is not on a tie-high cell"
    }
    set best "NULL"
    set best_distance 1e18
    foreach low $tie_low_cells {
      set d [distance [center $low] [center $inst]]
      if { $d < $best_distance } {
        set best $low
        set best_distance $d
      }
    }
    reconnect $iterm [net_of $best L]
    lappend ::threshold_pins $iterm
    utl::info FLW 982 [format "Threshold bit %d: %s/%s from %s to %s (%.1f um)" \
      $bit $inst_name $pin [$tie getName] [$best getName] [expr { $best_distance / $::dbu }]]
  }
}

# ------------------------------------------------------------------
# Nets that the sticky bit joins
# ------------------------------------------------------------------

# STATUS bit 0's clear term is an AND of the completed access, the write
# flag, the STATUS select and write data bit 0. Its gate lies in the
# fan-in of the bit's register and takes a copy of bit 0. Synthesis
# builds it as an AND4 of the terms or as an OR4 of their complements,
# and the sticky bit takes the true terms in either case.
proc find_sticky_nets { } {
  set ::request_we   [find_register u_regport.request_we]
  set ::request_wd0  [find_register {u_regport.request_wdata[0]}]
  set ::request_wd1  [find_register {u_regport.request_wdata[1]}]
  set ::result_valid [find_register u_recon.valid_5]
  set ::result_oor   [find_register u_recon.oor_5]
  set ::hold_bit     [find_register {u_regport.hold_data[1]}]
  set ::stage_error  [find_register u_regport.stage_error_flag]
  set ::reset_select [find_inst {u_core_reset_sync.u_sync_select}]

  set wd0_parity [dict create]
  foreach entry [copies_of [net_of $::request_wd0 QN]] {
    dict set wd0_parity [[lindex $entry 0] getName] [lindex $entry 1]
  }

  set clear_gate "NULL"
  foreach kind {AND4 OR4} {
    foreach inst [fanin_insts [net_of $::stage_error D] 4] {
      if { ![string match ${kind}* [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [dict exists $wd0_parity [[$iterm getNet] getName]] } {
          set clear_gate $inst
          set inverted [expr { $kind == "OR4" }]
          set bit_parity [dict get $wd0_parity [[$iterm getNet] getName]]
        }
      }
    }
    if { $clear_gate != "NULL" } {
      break
    }
  }
  if { $clear_gate == "NULL" } {
    fail "no AND4 or OR4 clear term of STATUS bit 0 in the fan-in of [$::stage_error getName]"
  }
  if { $bit_parity == $inverted } {
    fail "write data bit 0 enters [$clear_gate getName] with the wrong polarity"
  }

  set ::complete_net "NULL"
  set ::select_net   "NULL"
  set ::write_net    "NULL"
  foreach iterm [$clear_gate getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { [dict exists $wd0_parity [$net getName]] } {
      continue
    }
    if { $inverted } {
      set net [complement_of $net]
    }
    set registers [fanin_registers $net 12]
    if { [llength $registers] == 1 && [lindex $registers 0] == [$::request_we getName] } {
      set ::write_net $net
    } elseif { [llength [lsearch -all $registers {u_regport.request_addr*}]] == 16 } {
      set ::select_net $net
    } else {
      set ::complete_net $net
    }
  }
  foreach {role net} [list complete $::complete_net select $::select_net write $::write_net] {
    if { $net == "NULL" } {
      fail "the $role input of [$clear_gate getName] was not found"
    }
    utl::info FLW 983 "STATUS clear term: $role on [$net getName]"
  }
}

# The complement of a net: the input of its inverter, or else an
# inverted copy among its loads.
proc complement_of { net } {
  set driver [driver_of $net]
  if { $driver != "NULL" && [regexp {^INV} [[$driver getMaster] getName]] } {
    return [net_of $driver A]
  }
  foreach entry [copies_of $net] {
    if { [lindex $entry 1] == 1 } {
      return [lindex $entry 0]
    }
  }
  fail "no complement of [$net getName]"
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# A spare is free while every input is on its group's tie-low net.
proc free_spare { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $pin in {SE SI CLK} } {
        continue
      }
      if { $net == "NULL" || ![string match spare_*_low [$net getName]] } {
        return 0
      }
    }
  }
  return 1
}

# The free spares of one kind that no other role holds, nearest to a
# point first. Spares at the same distance keep the database's order.
proc spares_by_distance { kind point count held } {
  set ranked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match "spare_*_${kind}*" $name] || $name in $held || ![free_spare $inst] } {
      continue
    }
    lappend ranked [list $inst [distance [center $inst] $point]]
  }
  if { [llength $ranked] == 0 } {
    fail "no free spare of kind $kind"
  }
  set spares {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr { $count - 1 }]] {
    lappend spares [lindex $entry 0]
  }
  return $spares
}

# Each role of the sticky bit, with the kind of spare that serves it.
# The flop sits among the registers that it talks to, and each gate
# between the flop and the sources of its inputs.
set sticky_roles {
  flop         flop
  set_gate     nor2
  write_gate   nor2
  access_gate  nand2
  access_inv   inv
  clear_gate_n nand2
  clear_inv    inv
  keep_gate    nor2
  next_gate    ao22
  read_inv     inv
  read_gate    ao22
}

# Copies that the sticky bit's gates take: the source net and the role
# whose gate loads it.
set sticky_sources {
  valid_copy  {result_valid QN set_gate}
  oor_copy    {result_oor   QN set_gate}
  we_copy     {request_we   QN write_gate}
  wd1_copy    {request_wd1  QN write_gate}
  reset_copy  {reset_select Y  next_gate}
}

# The set term is a NOR2 of the result registers' QN copies, or with
# set_polarity 1 an AO22 of their true copies whose second term stays on
# its tie-low net. A true copy further down the result port's path
# spares the register's own weak output the new load.
proc set_polarity { plan } {
  expr { [dict exists $plan set_polarity] ? [dict get $plan set_polarity] : 0 }
}

proc role_kind { plan role } {
  if { $role == "set_gate" && [set_polarity $plan] } {
    return ao22
  }
  dict get $::sticky_roles $role
}

proc source_parity { plan source } {
  expr { $source in {valid_copy oor_copy} ? [set_polarity $plan] : 0 }
}

# The plan's spares as instances.
proc plan_spares { plan } {
  set spare [dict create]
  dict for {role name} $plan {
    if { [dict exists $::sticky_roles $role] } {
      dict set spare $role [find_inst $name]
    }
  }
  return $spare
}

proc role_target { plan role } {
  set spare [plan_spares $plan]
  switch $role {
    flop         { midpoint $::stage_error $::hold_bit $::result_oor $::request_wd1 }
    set_gate     { midpoint $::result_valid $::result_oor [dict get $spare flop] }
    write_gate   { midpoint $::request_we $::request_wd1 [dict get $spare flop] }
    access_gate  { midpoint [driver_of $::complete_net] [driver_of $::select_net] [dict get $spare flop] }
    access_inv   { midpoint [dict get $spare access_gate] [dict get $spare flop] }
    clear_gate_n { midpoint [dict get $spare access_inv] [dict get $spare write_gate] [dict get $spare flop] }
    clear_inv    { midpoint [dict get $spare clear_gate_n] [dict get $spare flop] }
    keep_gate    { midpoint [dict get $spare clear_inv] [dict get $spare flop] }
    next_gate    { midpoint [dict get $spare set_gate] [dict get $spare keep_gate] [dict get $spare flop] }
    read_inv     { midpoint [dict get $spare flop] $::hold_bit }
    read_gate    { midpoint [dict get $spare read_inv] $::hold_bit }
  }
}

# Cells that a role's gate joins outside the sticky bit, near which its
# spare may also sit.
proc role_anchors { plan role } {
  switch $role {
    set_gate    { list [driver_of [find_net [dict get $plan valid_copy]]] [driver_of [find_net [dict get $plan oor_copy]]] }
    write_gate  { list [driver_of [find_net [dict get $plan we_copy]]] [driver_of [find_net [dict get $plan wd1_copy]]] }
    access_gate { list [driver_of $::complete_net] [driver_of $::select_net] }
    read_gate   { list $::hold_bit }
    default     { list }
  }
}

proc source_point { plan source } {
  lassign [dict get $::sticky_sources $source] register pin role
  center [find_inst [dict get $plan $role]]
}

proc source_net { source } {
  lassign [dict get $::sticky_sources $source] register pin role
  net_of [set ::$register] $pin
}

# Spares by distance alone, in the order of the roles, from a given flop
# or from the nearest one.
proc distance_plan { { flop "" } { polarity 0 } } {
  set plan [dict create]
  if { $polarity } {
    dict set plan set_polarity 1
  }
  set held {}
  dict for {role kind} $::sticky_roles {
    if { $role == "flop" && $flop != "" } {
      set inst [find_inst $flop]
    } else {
      set inst [lindex [spares_by_distance [role_kind $plan $role] [role_target $plan $role] 1 $held] 0]
    }
    dict set plan $role [$inst getName]
    lappend held [$inst getName]
  }
  dict for {source entry} $::sticky_sources {
    set copy [nearest_copy [source_net $source] [source_parity $plan $source] [source_point $plan $source]]
    dict set plan $source [$copy getName]
  }
  return $plan
}

proc read_plan { path } {
  set stream [open $path]
  set plan [dict create]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(\w+)\s+(\S+)\s*$} $line -> key value] } {
      dict set plan $key $value
    }
  }
  close $stream
  foreach key [concat [dict keys $::sticky_roles] [dict keys $::sticky_sources]] {
    if { ![dict exists $plan $key] } {
      fail "the plan $path names no $key"
    }
  }
  return $plan
}

proc write_plan { plan path } {
  set stream [open $path w]
  dict for {key value} $plan {
    puts $stream [format "%-14s %s" $key $value]
  }
  close $stream
}

# ------------------------------------------------------------------
# Sticky bit
# ------------------------------------------------------------------

# set  = res_valid & res_oor            NOR2 of both QN outputs, or AO22
#                                       of both true copies
# keep = sticky & ~clear                NOR2 of QN and clear
# next = reset_n & (set | keep)         AO22 with reset_n on both terms
# The new nets are named apart from the RTL's, so that no net of the
# layout takes an RTL name for a different node.
proc connect_sticky { plan } {
  set spare [plan_spares $plan]
  dict with spare {}
  set copy [dict create]
  foreach source [dict keys $::sticky_sources] {
    dict set copy $source [find_net [dict get $plan $source]]
  }

  set oor_set     [new_net stepping_b_oor_set]
  set write_one   [new_net stepping_b_oor_write_one]
  set access_n    [new_net stepping_b_oor_access_n]
  set access      [new_net stepping_b_oor_access]
  set clear_n     [new_net stepping_b_oor_clear_n]
  set clear       [new_net stepping_b_oor_clear]
  set keep        [new_net stepping_b_oor_keep]
  set next        [new_net stepping_b_oor_next]
  set sticky      [new_net stepping_b_oor_sticky]
  set read_next   [new_net stepping_b_status_1]
  set qn          [net_of $flop QN]

  if { [set_polarity $plan] } {
    reconnect [pin_of $set_gate A1] [dict get $copy valid_copy]
    reconnect [pin_of $set_gate A2] [dict get $copy oor_copy]
  } else {
    reconnect [pin_of $set_gate A] [dict get $copy valid_copy]
    reconnect [pin_of $set_gate B] [dict get $copy oor_copy]
  }
  reconnect [pin_of $set_gate Y] $oor_set

  reconnect [pin_of $write_gate A] [dict get $copy we_copy]
  reconnect [pin_of $write_gate B] [dict get $copy wd1_copy]
  reconnect [pin_of $write_gate Y] $write_one

  reconnect [pin_of $access_gate A] $::complete_net
  reconnect [pin_of $access_gate B] $::select_net
  reconnect [pin_of $access_gate Y] $access_n
  reconnect [pin_of $access_inv A]  $access_n
  reconnect [pin_of $access_inv Y]  $access

  reconnect [pin_of $clear_gate_n A] $access
  reconnect [pin_of $clear_gate_n B] $write_one
  reconnect [pin_of $clear_gate_n Y] $clear_n
  reconnect [pin_of $clear_inv A]    $clear_n
  reconnect [pin_of $clear_inv Y]    $clear

  reconnect [pin_of $keep_gate A] $qn
  reconnect [pin_of $keep_gate B] $clear
  reconnect [pin_of $keep_gate Y] $keep

  set reset_net [dict get $copy reset_copy]
  reconnect [pin_of $next_gate A1] $reset_net
  reconnect [pin_of $next_gate A2] $oor_set
  reconnect [pin_of $next_gate B1] $reset_net
  reconnect [pin_of $next_gate B2] $keep
  reconnect [pin_of $next_gate Y]  $next
  reconnect [pin_of $flop D]       $next

  # STATUS bit 1 read: the holding flop's old input already reads 0 when
  # STATUS is selected, so the bit is ORed in with the select.
  set hold_input [net_of $::hold_bit D]
  reconnect [pin_of $read_inv A]  $qn
  reconnect [pin_of $read_inv Y]  $sticky
  reconnect [pin_of $read_gate A1] $::select_net
  reconnect [pin_of $read_gate A2] $sticky
  reconnect [pin_of $read_gate B1] $hold_input
  reconnect [pin_of $read_gate B2] $hold_input
  reconnect [pin_of $read_gate Y]  $read_next
  reconnect [pin_of $::hold_bit D] $read_next
}

# ------------------------------------------------------------------
# Timing points of the change
# ------------------------------------------------------------------

# Every pin that the change connected but the threshold's constant
# inputs, whose cells are timed at their outputs instead, and the driver
# of every net of stepping A that gained a load, since its other paths
# see that load.
proc change_points { } {
  set points {}
  dict for {iterm net} $::original {
    if { $iterm in $::threshold_pins } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend points [iterm_name $output]
        }
      }
    } else {
      lappend points [iterm_name $iterm]
    }
  }
  dict for {name net} $::touched {
    if { [string match stepping_b_* $name] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isOutputSignal] && ![string match TIE* $master] } {
        lappend points [iterm_name $iterm]
      }
    }
  }
  lsort -unique $points
}

# The scan chain that a flop sits on, traced back to its scan input
# through buffers and inverters: the port and the flop's position.
proc chain_position { flop } {
  set position 1
  set net [net_of $flop SI]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $position]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      fail "[$net getName] on the scan chain of [$flop getName] has no driver"
    }
    set master [$driver getMaster]
    if { [$master isSequential] } {
      incr position
      set net [net_of $driver SI]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
      set net [net_of $driver A]
    } else {
      fail "[$net getName] on the scan chain of [$flop getName] is driven by [$master getName]"
    }
  }
}
