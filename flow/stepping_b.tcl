# ------------------------------------------------------------------
# stepping_b.tcl : stepping B as a metal-only change of stepping A
# ------------------------------------------------------------------

# Reads stepping A's final routed database and changes connections only:
# no cell is added, removed, moved or resized. The threshold's bits 1 and
# 0 move to tie-low outputs, and the sticky out-of-range bit is built
# from spare cells chosen by distance to the nets that they join.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set touched [dict create]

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

# Moves one pin to another net and notes both nets for routing.
# Spare gates are dont_touch, and stay so once connected.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

proc new_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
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

# The copy of a net with the given polarity whose driver is nearest to
# a point.
proc nearest_copy { net parity point } {
  set best "NULL"
  set best_distance 1e18
  foreach entry [copies_of $net] {
    lassign $entry copy copy_parity
    if { $copy_parity != $parity } {
      continue
    }
    set driver [driver_of $copy]
    if { $driver == "NULL" } {
      continue
    }
    set d [distance [center $driver] $point]
    if { $d < $best_distance } {
      set best $copy
      set best_distance $d
    }
  }
  if { $best == "NULL" } {
    fail "no copy of [$net getName] with polarity $parity"
  }
  return $best
}

# ------------------------------------------------------------------
# Threshold bits 1 and 0
# ------------------------------------------------------------------

# The flow gives every load of a tie net its own tie cell, so the loads
# of the wrapper's bits are read from the synthesized netlist, where the
# wrapper's cells still drive them.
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
foreach inst [$block getInsts] {
  if { [string match TIELO* [[$inst getMaster] getName]] } {
    lappend tie_low_cells $inst
  }
}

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
  utl::info FLW 982 [format "Threshold bit %d: %s/%s from %s to %s (%.1f um)" \
    $bit $inst_name $pin [$tie getName] [$best getName] [expr { $best_distance / $dbu }]]
}

# ------------------------------------------------------------------
# Nets that the sticky bit joins
# ------------------------------------------------------------------

set request_we    [find_inst {u_regport.request_we$_DFF_P_}]
set request_wd0   [find_inst {u_regport.request_wdata[0]$_DFF_P_}]
set request_wd1   [find_inst {u_regport.request_wdata[1]$_DFF_P_}]
set result_valid  [find_inst {u_recon.valid_5$_SDFF_PP0_}]
set result_oor    [find_inst {u_recon.oor_5$_DFF_P_}]
set hold_bit      [find_inst {u_regport.hold_data[1]$_DFF_P_}]
set stage_error   [find_inst {u_regport.stage_error_flag$_SDFFE_PP0P_}]
set reset_select  [find_inst {u_core_reset_sync.u_sync_select}]

# STATUS bit 0's clear term is an AND of the completed access, the write
# flag, the STATUS select and write data bit 0. Its gate lies in the
# fan-in of the bit's register and takes a copy of bit 0.
set wd0_copies {}
foreach entry [copies_of [net_of $request_wd0 QN]] {
  lappend wd0_copies [[lindex $entry 0] getName]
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

set clear_gate "NULL"
foreach inst [fanin_insts [net_of $stage_error D] 4] {
  if { ![string match AND4* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getNet] getName] in $wd0_copies } {
      set clear_gate $inst
    }
  }
}
if { $clear_gate == "NULL" } {
  fail "no AND4 clear term of STATUS bit 0 in the fan-in of [$stage_error getName]"
}

set complete_net "NULL"
set select_net   "NULL"
set write_net    "NULL"
foreach iterm [$clear_gate getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  if { [$net getName] in $wd0_copies } {
    continue
  }
  set registers [fanin_registers $net 12]
  if { [llength $registers] == 1 && [lindex $registers 0] == [$request_we getName] } {
    set write_net $net
  } elseif { [llength [lsearch -all $registers {u_regport.request_addr*}]] == 16 } {
    set select_net $net
  } else {
    set complete_net $net
  }
}
foreach {role net} [list complete $complete_net select $select_net write $write_net] {
  if { $net == "NULL" } {
    fail "the $role input of [$clear_gate getName] was not found"
  }
  utl::info FLW 983 "STATUS clear term: $role on [$net getName]"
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

set used_spares {}

proc take_spare { role point } {
  set best "NULL"
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match "spare_*_${role}*" $name] || $name in $::used_spares || ![free_spare $inst] } {
      continue
    }
    set d [distance [center $inst] $point]
    if { $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  if { $best == "NULL" } {
    fail "no free spare of kind $role"
  }
  lappend ::used_spares [$best getName]
  utl::info FLW 984 [format "Spare %s for %s, %.1f um from its target" \
    [$best getName] $role [expr { $best_distance / $::dbu }]]
  return $best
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

# The flop sits among the registers that it talks to. Each gate then
# sits between the flop and the sources of its inputs.
set flop [take_spare flop [midpoint $stage_error $hold_bit $result_oor $request_wd1]]
set qn   [net_of $flop QN]

set set_gate   [take_spare nor2 [midpoint $result_valid $result_oor $flop]]
set write_gate [take_spare nor2 [midpoint $request_we $request_wd1 $flop]]
set access_gate [take_spare nand2 [midpoint [driver_of $complete_net] [driver_of $select_net] $flop]]
set access_inv [take_spare inv [midpoint $access_gate $flop]]
set clear_gate_n [take_spare nand2 [midpoint $access_inv $write_gate $flop]]
set clear_inv  [take_spare inv [midpoint $clear_gate_n $flop]]
set keep_gate  [take_spare nor2 [midpoint $clear_inv $flop]]
set next_gate  [take_spare ao22 [midpoint $set_gate $keep_gate $flop]]
set read_inv   [take_spare inv [midpoint $flop $hold_bit]]
set read_gate  [take_spare ao22 [midpoint $read_inv $hold_bit]]

# ------------------------------------------------------------------
# Sticky bit
# ------------------------------------------------------------------

# set  = res_valid & res_oor            NOR2 of both QN outputs
# keep = sticky & ~clear                NOR2 of QN and clear
# next = reset_n & (set | keep)         AO22 with reset_n on both terms
# The new nets are named apart from the RTL's, so that no net of the
# layout takes an RTL name for a different node.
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

set flop_point [center $flop]

reconnect [pin_of $set_gate A] [nearest_copy [net_of $result_valid QN] 0 [center $set_gate]]
reconnect [pin_of $set_gate B] [nearest_copy [net_of $result_oor QN] 0 [center $set_gate]]
reconnect [pin_of $set_gate Y] $oor_set

reconnect [pin_of $write_gate A] [nearest_copy [net_of $request_we QN] 0 [center $write_gate]]
reconnect [pin_of $write_gate B] [nearest_copy [net_of $request_wd1 QN] 0 [center $write_gate]]
reconnect [pin_of $write_gate Y] $write_one

reconnect [pin_of $access_gate A] $complete_net
reconnect [pin_of $access_gate B] $select_net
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

set reset_net [nearest_copy [net_of $reset_select Y] 0 [center $next_gate]]
reconnect [pin_of $next_gate A1] $reset_net
reconnect [pin_of $next_gate A2] $oor_set
reconnect [pin_of $next_gate B1] $reset_net
reconnect [pin_of $next_gate B2] $keep
reconnect [pin_of $next_gate Y]  $next
reconnect [pin_of $flop D]       $next

# STATUS bit 1 read: the holding flop's old input already reads 0 when
# STATUS is selected, so the bit is ORed in with the select.
set hold_input [net_of $hold_bit D]
reconnect [pin_of $read_inv A]  $qn
reconnect [pin_of $read_inv Y]  $sticky
reconnect [pin_of $read_gate A1] $select_net
reconnect [pin_of $read_gate A2] $sticky
reconnect [pin_of $read_gate B1] $hold_input
reconnect [pin_of $read_gate B2] $hold_input
reconnect [pin_of $read_gate Y]  $read_next
reconnect [pin_of $hold_bit D]   $read_next

utl::info FLW 985 "Spares used: [join $used_spares {, }]"

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

# Every net that gained or lost a pin is routed again, the spare tie
# nets included, so that no old wire is left on a pin that has moved to
# another net.
set routed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr routed
}
utl::info FLW 986 "Stepping B: $routed nets routed again."

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_stepping_b_drc.rpt -verbose 1
check_placement

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_stepping_b.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_stepping_b.spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach name {stepping_b_oor_next stepping_b_status_1} {
  report_checks -through [get_nets $name] -path_delay max -digits 1
  report_checks -through [get_nets $name] -path_delay min -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
