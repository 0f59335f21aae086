# ------------------------------------------------------------------
# stepping_c_roles.tcl : the threshold select bit of stepping C
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Threshold pins
# ------------------------------------------------------------------

# Stepping B moved the loads of threshold bits 1 and 0 to tie-low
# outputs. Stepping C finds them there, and the change connects them to
# the new bit.
proc find_threshold_pins { } {
  set ::threshold_pins {}
  set ::threshold_cells {}
  foreach load [threshold_loads] {
    lassign $load inst_name pin bit
    set inst  [find_inst $inst_name]
    set iterm [pin_of $inst $pin]
    set tie   [driver_of [$iterm getNet]]
    if { $tie == "NULL" || ![string match TIELO* [[$tie getMaster] getName]] } {
      fail "$inst_name/$pin (threshold bit $bit) is not on a tie-low cell"
    }
    lappend ::threshold_pins $iterm
    if { $inst ni $::threshold_cells } {
      lappend ::threshold_cells $inst
    }
    utl::info FLW 994 "Threshold bit $bit: $inst_name/$pin on [$tie getName]"
  }
}

# ------------------------------------------------------------------
# Decode of CONTROL
# ------------------------------------------------------------------

# The STATUS select is an AND tree of terms that are each true when
# their address bits are 0. The terms beside the path to address bit 0
# cover bits 15 to 1, so their AND with bit 0 selects 0x0001 alone.
proc find_select_terms { } {
  set ::request_addr0 [find_register {u_regport.request_addr[0]}]
  set addr0_name [$::request_addr0 getName]
  set addr0_copies {}
  foreach entry [copies_of [net_of $::request_addr0 QN]] {
    if { [lindex $entry 1] == 0 } {
      lappend addr0_copies [[lindex $entry 0] getName]
    }
  }

  set ::select_terms {}
  set net $::select_net
  while { [$net getName] ni $addr0_copies } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^AND[2-5]x} [[$driver getMaster] getName]] } {
      fail "the STATUS select's tree has [expr { $driver == "NULL" ? "no driver" : [[$driver getMaster] getName] }] on [$net getName]"
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set input [$iterm getNet]
      set registers [fanin_registers $input 12]
      if { [llength [lsearch -all -not $registers {u_regport.request_addr*}]] > 0 } {
        fail "[$input getName] in the STATUS select's tree depends on $registers"
      }
      if { $addr0_name in $registers } {
        if { $next != "NULL" } {
          fail "address bit 0 enters [$driver getName] twice"
        }
        set next $input
      } else {
        lappend ::select_terms $input
      }
    }
    if { $next == "NULL" } {
      fail "address bit 0 does not enter [$driver getName]"
    }
    set net $next
  }
  utl::info FLW 995 "CONTROL decode: address bit 0 from [$net getName], terms [join [lmap term $::select_terms { $term getName }] {, }]"
}

# The decode is a tree of NAND2 and NOR2 gates. Pairs of true inputs
# meet in a NAND2 and pairs of complemented inputs in a NOR2, level by
# level, and an input left over goes on to the next level. Address bit
# 0 enters complemented, from its register's QN output. Each gate is a
# role decode_N with its kind and its two inputs, each a term net, a
# copy or an earlier role.
proc plan_decode { } {
  set items {}
  foreach term $::select_terms {
    lappend items [list net [$term getName] 0]
  }
  lappend items [list source addr0_copy 1]

  set ::decode_gates {}
  set count 0
  while { [llength $items] > 1 } {
    set next {}
    foreach polarity {0 1} {
      set group {}
      foreach item $items {
        if { [lindex $item 2] == $polarity } {
          lappend group $item
        }
      }
      while { [llength $group] >= 2 } {
        incr count
        set kind [expr { $polarity == 0 ? "nand2" : "nor2" }]
        lappend ::decode_gates [list decode_$count $kind [lindex $group 0] [lindex $group 1]]
        lappend next [list role decode_$count [expr { 1 - $polarity }]]
        set group [lrange $group 2 end]
      }
      lappend next {*}$group
    }
    if { [llength $next] == [llength $items] } {
      fail "the CONTROL decode cannot pair [llength $items] inputs of mixed polarity"
    }
    set items $next
  }
  set ::select_output [lindex $items 0]
}

# ------------------------------------------------------------------
# Roles
# ------------------------------------------------------------------

# The roles in the order in which a plan by distance places them: the
# flop, the decode from its inputs on, the write and next state, and
# the outputs.
proc build_roles { } {
  set ::change_roles [dict create flop flop]
  foreach gate $::decode_gates {
    dict set ::change_roles [lindex $gate 0] [lindex $gate 1]
  }
  dict set ::change_roles access_gate nand2
  dict set ::change_roles write_gate  nor2
  dict set ::change_roles keep_gate   nor2
  dict set ::change_roles next_gate   ao22
  dict set ::change_roles control_inv inv
  dict set ::change_roles select_inv  inv
  dict set ::change_roles read_gate   ao22
}

# Copies that the gates take: the source net, its polarity, and the role
# whose gate loads it.
set change_sources {
  wd0_copy   {request_wd0   QN next_gate}
  reset_copy {reset_select  Y  next_gate}
  addr0_copy {request_addr0 QN decode}
}

proc role_kind { plan role } {
  dict get $::change_roles $role
}

proc source_parity { plan source } {
  expr { $source == "wd0_copy" ? 1 : 0 }
}

# The gate that loads a source, for a source that the decode takes
proc source_role { source } {
  lassign [dict get $::change_sources $source] register pin role
  if { $role != "decode" } {
    return $role
  }
  foreach gate $::decode_gates {
    foreach input [lrange $gate 2 3] {
      if { [lindex $input 0] == "source" && [lindex $input 1] == $source } {
        return [lindex $gate 0]
      }
    }
  }
  fail "no decode gate takes $source"
}

proc source_point { plan source } {
  center [find_inst [dict get $plan [source_role $source]]]
}

# Decode inputs as instances that drive them, for a plan's targets
proc input_cells { plan input } {
  lassign $input type name
  switch $type {
    net    { list [driver_of [find_net $name]] }
    source { list [set ::[lindex [dict get $::change_sources $name] 0]] }
    role   { list [find_inst [dict get $plan $name]] }
  }
}

proc decode_gate { role } {
  foreach gate $::decode_gates {
    if { [lindex $gate 0] == $role } {
      return $gate
    }
  }
  fail "no decode gate $role"
}

proc last_decode { } {
  lindex $::select_output 1
}

proc role_target { plan role } {
  set spare [plan_spares $plan]
  if { [string match decode_* $role] } {
    set cells {}
    foreach input [lrange [decode_gate $role] 2 3] {
      lappend cells {*}[input_cells $plan $input]
    }
    return [midpoint {*}$cells]
  }
  switch $role {
    flop        { midpoint $::hold_bit $::request_wd0 $::stage_error {*}$::threshold_cells }
    access_gate { midpoint [driver_of $::complete_net] [driver_of $::write_net] [dict get $spare flop] }
    write_gate  { midpoint [dict get $spare [last_decode]] [dict get $spare access_gate] [dict get $spare flop] }
    keep_gate   { midpoint [dict get $spare write_gate] [dict get $spare flop] }
    next_gate   { midpoint [dict get $spare write_gate] [dict get $spare keep_gate] [dict get $spare flop] }
    control_inv { midpoint [dict get $spare flop] {*}$::threshold_cells }
    select_inv  { midpoint [dict get $spare [last_decode]] $::hold_bit }
    read_gate   { midpoint [dict get $spare select_inv] [dict get $spare control_inv] $::hold_bit }
  }
}

# Cells outside the change that a role's gate joins
proc role_anchors { plan role } {
  if { [string match decode_* $role] } {
    set cells {}
    foreach input [lrange [decode_gate $role] 2 3] {
      if { [lindex $input 0] == "net" } {
        lappend cells [driver_of [find_net [lindex $input 1]]]
      }
    }
    return $cells
  }
  switch $role {
    access_gate { list [driver_of $::complete_net] [driver_of $::write_net] }
    control_inv { return $::threshold_cells }
    read_gate   { list $::hold_bit }
    default     { list }
  }
}

# Spares by distance alone, in the order of the roles, from a given flop
# or from the nearest one
proc distance_plan { { flop "" } } {
  set plan [dict create]
  set held {}
  dict for {role kind} $::change_roles {
    if { $role == "flop" && $flop != "" } {
      set inst [find_inst $flop]
    } else {
      set inst [lindex [spares_by_distance $kind [role_target $plan $role] 1 $held] 0]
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
# OOR_HIGH
# ------------------------------------------------------------------

# select_n = NOT (terms AND address bit 0)   decode tree
# write    = select AND complete AND write   NOR2 of select_n and a NAND2
# keep     = bit AND NOT write               NOR2 of QN and write
# next     = write AND data 0 OR reset_n AND keep
# The completed access is low during a core reset, so the write term
# needs no reset_n of its own.
proc connect_change { plan } {
  set spare [plan_spares $plan]
  set copy [dict create]
  foreach source [dict keys $::change_sources] {
    dict set copy $source [find_net [dict get $plan $source]]
  }
  set qn [net_of [dict get $spare flop] QN]

  # decode
  set output [dict create]
  foreach gate $::decode_gates {
    lassign $gate role kind first second
    set inst [dict get $spare $role]
    foreach pin {A B} input [list $first $second] {
      lassign $input type name
      switch $type {
        net    { set net [find_net $name] }
        source { set net [dict get $copy $name] }
        role   { set net [dict get $output $name] }
      }
      reconnect [pin_of $inst $pin] $net
    }
    set net [new_net stepping_c_$role]
    reconnect [pin_of $inst Y] $net
    dict set output $role $net
  }
  set select_polarity [lindex $::select_output 2]
  set decoded [dict get $output [last_decode]]
  set select_other [new_net [expr { $select_polarity ? "stepping_c_select" : "stepping_c_select_n" }]]
  reconnect [pin_of [dict get $spare select_inv] A] $decoded
  reconnect [pin_of [dict get $spare select_inv] Y] $select_other
  if { $select_polarity } {
    set select_n $decoded
    set select   $select_other
  } else {
    set select   $decoded
    set select_n $select_other
  }

  # write and next state
  set access_n [new_net stepping_c_access_n]
  set write    [new_net stepping_c_write]
  set keep     [new_net stepping_c_keep]
  set next     [new_net stepping_c_next]
  set control  [new_net stepping_c_oor_high]
  set read     [new_net stepping_c_control_0]

  set gate [dict get $spare access_gate]
  reconnect [pin_of $gate A] $::complete_net
  reconnect [pin_of $gate B] $::write_net
  reconnect [pin_of $gate Y] $access_n

  set gate [dict get $spare write_gate]
  reconnect [pin_of $gate A] $select_n
  reconnect [pin_of $gate B] $access_n
  reconnect [pin_of $gate Y] $write

  set gate [dict get $spare keep_gate]
  reconnect [pin_of $gate A] $qn
  reconnect [pin_of $gate B] $write
  reconnect [pin_of $gate Y] $keep

  set gate [dict get $spare next_gate]
  reconnect [pin_of $gate A1] $write
  reconnect [pin_of $gate A2] [dict get $copy wd0_copy]
  reconnect [pin_of $gate B1] [dict get $copy reset_copy]
  reconnect [pin_of $gate B2] $keep
  reconnect [pin_of $gate Y]  $next
  reconnect [pin_of [dict get $spare flop] D] $next

  # threshold bits 1 and 0
  set gate [dict get $spare control_inv]
  reconnect [pin_of $gate A] $qn
  reconnect [pin_of $gate Y] $control
  foreach iterm $::threshold_pins {
    reconnect $iterm $control
  }

  # CONTROL read: the holding flop's old input reads 0 at 0x0001, so the
  # bit is ORed in with the select
  set hold_input [net_of $::hold_bit D]
  set gate [dict get $spare read_gate]
  reconnect [pin_of $gate A1] $select
  reconnect [pin_of $gate A2] $control
  reconnect [pin_of $gate B1] $hold_input
  reconnect [pin_of $gate B2] $hold_input
  reconnect [pin_of $gate Y]  $read
  reconnect [pin_of $::hold_bit D] $read
}

# Every query of the change, in the order that the scripts need
proc find_control_nets { } {
  find_threshold_pins
  find_sticky_nets
  set ::hold_bit [find_register {u_regport.hold_data[0]}]
  find_select_terms
  plan_decode
  build_roles
}
