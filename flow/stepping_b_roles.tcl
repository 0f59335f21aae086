# ------------------------------------------------------------------
# stepping_b_roles.tcl : the threshold and sticky bit of stepping B
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Threshold bits 1 and 0
# ------------------------------------------------------------------

# Each load of bits 1 and 0 moves to the nearest tie-low output.
proc connect_threshold { } {
  set threshold_loads [threshold_loads]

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

# Each role of the sticky bit, with the kind of spare that serves it.
# The flop sits among the registers that it talks to, and each gate
# between the flop and the sources of its inputs.
set change_roles {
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
set change_sources {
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
  dict get $::change_roles $role
}

proc source_parity { plan source } {
  expr { $source in {valid_copy oor_copy} ? [set_polarity $plan] : 0 }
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

# Spares by distance alone, in the order of the roles, from a given flop
# or from the nearest one.
proc distance_plan { { flop "" } { polarity 0 } } {
  set plan [dict create]
  if { $polarity } {
    dict set plan set_polarity 1
  }
  set held {}
  dict for {role kind} $::change_roles {
    if { $role == "flop" && $flop != "" } {
      set inst [find_inst $flop]
    } else {
      set inst [lindex [spares_by_distance [role_kind $plan $role] [role_target $plan $role] 1 $held] 0]
    }
    dict set plan $role [$inst getName]
    lappend held [$inst getName]
  }
  dict for {source entry} $::change_sources {
    set copy [nearest_copy [source_net $source] [source_parity $plan $source] [source_point $plan $source]]
    dict set plan $source [$copy getName]
  }
  return $plan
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
  foreach source [dict keys $::change_sources] {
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

proc connect_change { plan } {
  connect_sticky $plan
}
