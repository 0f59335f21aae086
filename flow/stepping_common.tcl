# ------------------------------------------------------------------
# stepping_common.tcl : queries, edits and steps of the metal-only steppings
# ------------------------------------------------------------------

# A stepping's own file sets change_roles, the kind of spare for each
# role, and change_sources, the copies that its gates take, and defines
# role_kind, role_target, role_anchors, source_parity and connect_change.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set touched  [dict create]
set original [dict create]

proc fail { message } {
  utl::error FLW 981 "Metal-only change: $message"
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

# The registers in the fan-in cone of a net, each gate visited once
proc fanin_cone_registers { net } {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $current]
    if { $driver == "NULL" || [dict exists $seen [$driver getName]] } {
      continue
    }
    dict set seen [$driver getName] 1
    if { [[$driver getMaster] isSequential] } {
      lappend found [$driver getName]
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  lsort -unique $found
}

# The registers that a cell's outputs reach, each gate visited once
proc fanout_cone_registers { inst } {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || [dict exists $seen [$load getName]] } {
          continue
        }
        dict set seen [$load getName] 1
        if { [[$load getMaster] isSequential] } {
          lappend found [$load getName]
        } else {
          lappend queue $load
        }
      }
    }
  }
  lsort -unique $found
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
# wrapper's cells still drive them. Each load is returned as instance,
# pin and bit.
proc threshold_loads { } {
  set stream [open $::env(ECO_SYNTH_NETLIST)]
  set synthesized [read $stream]
  close $stream

  set statements [split $synthesized ";"]
  set loads {}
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
          lappend loads [list [string trimleft $inst_name \\] $pin $bit]
        }
      }
    }
  }
  if { [llength $loads] == 0 } {
    fail "the threshold's bits 1 and 0 have no loads"
  }
  return $loads
}

# ------------------------------------------------------------------
# Nets of the STATUS clear term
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

# The plan's spares as instances.
proc plan_spares { plan } {
  set spare [dict create]
  dict for {role name} $plan {
    if { [dict exists $::change_roles $role] } {
      dict set spare $role [find_inst $name]
    }
  }
  return $spare
}

proc source_point { plan source } {
  lassign [dict get $::change_sources $source] register pin role
  center [find_inst [dict get $plan $role]]
}

proc source_net { source } {
  lassign [dict get $::change_sources $source] register pin role
  net_of [set ::$register] $pin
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
  foreach key [concat [dict keys $::change_roles] [dict keys $::change_sources]] {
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
# Timing points of the change
# ------------------------------------------------------------------

# Every pin that the change connected, and the driver of every net of
# the stepping before that gained a load, since its other paths see that
# load. A threshold pin on a tie cell is timed at its cell's outputs
# instead, and one on a signal at both.
proc change_points { } {
  set points {}
  dict for {iterm net} $::original {
    if { $iterm in $::threshold_pins } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend points [iterm_name $output]
        }
      }
      set driver [driver_of [$iterm getNet]]
      if { $driver == "NULL" || [string match TIE* [[$driver getMaster] getName]] } {
        continue
      }
    }
    lappend points [iterm_name $iterm]
  }
  dict for {name net} $::touched {
    if { [info exists ::trial_nets] && $name in $::trial_nets } {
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

# The clock of a flop traced back to its port through buffers and
# inverters: the port and the number of cells. A clock gate on the way
# fails, since a gated leaf can miss the writes and the reset.
proc clock_source { flop } {
  set cells 0
  set net [net_of $flop CLK]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $cells]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      fail "[$net getName] on the clock of [$flop getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|HB|INV|CKINV|CLKBUF)} $master] } {
      fail "the clock of [$flop getName] passes [$driver getName] ($master)"
    }
    incr cells
    set net [net_of $driver A]
  }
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

# ------------------------------------------------------------------
# Spares chosen by timing
# ------------------------------------------------------------------

# How many spares and copies a trial takes for each role, and the
# repair's margins, from the layout's settings
proc plan_settings { } {
  set ::candidates 1
  if { [info exists ::env(ECO_SPARE_CANDIDATES)] } {
    set ::candidates $::env(ECO_SPARE_CANDIDATES)
  }
  set ::setup_margin 0
  if { [info exists ::env(SETUP_SLACK_MARGIN)] } {
    set ::setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  set ::hold_margin 0
  if { [info exists ::env(HOLD_SLACK_MARGIN)] } {
    set ::hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}

proc slack_of { pin kind } {
  set value [get_property [get_pins $pin] $kind]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

# A point's floor is the repair's margin, or the stepping before's own
# slack at the same parasitics where that is lower, so that a path that
# already lies under the margin may not lose more. The score of a plan
# is the smallest slack above the floor over every point of the change,
# for setup and for hold.
proc floor_of { pin kind margin } {
  if { [dict exists $::baseline "$pin $kind"] } {
    return [expr { min($margin, [dict get $::baseline "$pin $kind"]) }]
  }
  return $margin
}

proc score_of { points } {
  set score 1e30
  set worst ""
  foreach pin $points {
    foreach {kind margin label} [list slack_max $::setup_margin setup slack_min $::hold_margin hold] {
      set slack [slack_of $pin $kind]
      if { $slack == "" } {
        continue
      }
      set above [expr { $slack - [floor_of $pin $kind $margin] }]
      if { $above < $score } {
        set score $above
        set worst "$pin $label"
      }
    }
  }
  list $score $worst
}

proc trial { plan } {
  connect_change $plan
  estimate_parasitics -placement
  lassign [score_of [change_points]] score worst
  undo_connections
  incr ::trials
  return [list $score $worst]
}

# The pins that drive a net
proc driver_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}

# Slack of the stepping before at the given pins, at placement parasitics
proc baseline_slacks { pins } {
  estimate_parasitics -placement
  set baseline [dict create]
  foreach pin [lsort -unique $pins] {
    foreach kind {slack_max slack_min} {
      set slack [slack_of $pin $kind]
      if { $slack != "" } {
        dict set baseline "$pin $kind" $slack
      }
    }
  }
  return $baseline
}

proc try_plan { candidate label } {
  lassign [trial $candidate] score worst
  utl::info FLW 991 [format "Trial %s: margin %.1f ps at %s" $label $score $worst]
  if { $score > $::best_score } {
    set ::plan $candidate
    set ::best_score $score
    set ::best_worst $worst
  }
}

# Spares for one role: those nearest to its place in the plan, and those
# nearest to each cell outside the change that its gate joins.
proc role_candidates { plan role } {
  set held {}
  dict for {other name} $plan {
    if { [dict exists $::change_roles $other] && $other != $role } {
      lappend held $name
    }
  }
  set kind [role_kind $plan $role]
  set found {}
  foreach point [list [role_target $plan $role] {*}[lmap anchor [role_anchors $plan $role] { center $anchor }]] {
    foreach spare [spares_by_distance $kind $point $::candidates $held] {
      if { [$spare getName] ni $found } {
        lappend found [$spare getName]
      }
    }
  }
  return $found
}

proc try_sources { sources } {
  foreach source $sources {
    set parity [source_parity $::plan $source]
    foreach copy [copies_by_distance [source_net $source] $parity [source_point $::plan $source] $::candidates] {
      if { [$copy getName] != [dict get $::plan $source] } {
        try_plan [dict replace $::plan $source [$copy getName]] "$source [$copy getName]"
      }
    }
  }
}

# Every role but those given, at each spare near its place
proc try_roles { skipped } {
  dict for {role kind} $::change_roles {
    if { $role in $skipped } {
      continue
    }
    foreach name [role_candidates $::plan $role] {
      if { $name != [dict get $::plan $role] } {
        try_plan [dict replace $::plan $role $name] "$role $name"
      }
    }
  }
}

proc shown_slack { value } {
  expr { $value == "" ? "-" : [format %.1f $value] }
}

# The plan's slack at every point of the change, against the stepping
# before
proc report_points { } {
  puts [format "%-56s %10s %10s %10s %10s" "Point of the change" "Setup before" "Setup after" "Hold before" "Hold after"]
  foreach pin [change_points] {
    set row [list $pin]
    foreach kind {slack_max slack_min} {
      set before ""
      if { [dict exists $::baseline "$pin $kind"] } {
        set before [dict get $::baseline "$pin $kind"]
      }
      lappend row [shown_slack $before] [shown_slack [slack_of $pin $kind]]
    }
    puts [format "%-56s %10s %10s %10s %10s" {*}$row]
  }
}

# ------------------------------------------------------------------
# Routing and extraction of the change
# ------------------------------------------------------------------

# Each spare of a plan with its distance from its target, and the list of
# spares used
proc report_spares { plan } {
  set spare [plan_spares $plan]
  set partial [dict create]
  dict for {role kind} $::change_roles {
    set inst [dict get $spare $role]
    utl::info FLW 984 [format "Spare %s for %s, %.1f um from its target" [$inst getName] $role \
      [expr { [distance [center $inst] [role_target $partial $role]] / $::dbu }]]
    dict set partial $role [$inst getName]
  }
}

proc spares_used { plan } {
  set used {}
  dict for {role kind} $::change_roles {
    lappend used [dict get $plan $role]
  }
  utl::info FLW 985 "Spares used: [join $used {, }]"
}

# Every net that gained or lost a pin is routed again, the spare tie
# nets included, so that no old wire is left on a pin that has moved to
# another net.
proc route_touched { label drc_report } {
  set routed 0
  dict for {name net} $::touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr routed
  }
  utl::info FLW 986 "$label: $routed nets routed again."

  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  check_placement
}

# Extracted timing at every corner, with the paths through the named nets
proc extracted_timing { spef nets } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach name $nets {
    report_checks -through [get_nets $name] -path_delay max -digits 1
    report_checks -through [get_nets $name] -path_delay min -digits 1
  }
}
