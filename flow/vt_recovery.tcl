# ------------------------------------------------------------------
# vt_recovery.tcl : higher threshold where setup slack allows
# ------------------------------------------------------------------

# Each cell whose worst path keeps EFU_RECOVERY_SLACK (ps) is moved one
# flavor up, SLVT to LVT and LVT to RVT, in rounds from the largest slack
# down. A swap that takes any path through a swapped cell under the
# bound is undone. Flavors share footprint and pins, so a swap moves no
# wire. Clock tree cells, clock gates and spares keep their flavor.
set recovery_block [ord::get_db_block]
set recovery_db    [ord::get_db]
set recovery_limit $::env(EFU_RECOVERY_SLACK)
set recovery_up    [dict create SL L L R]

# On a routed block registers keep their flavor, since a register's hold
# time changes with it and scan hold is not timed here.
set recovery_keep_registers [expr { [info exists ::env(EFU_RECOVERY_KEEP_REGISTERS)] && $::env(EFU_RECOVERY_KEEP_REGISTERS) }]

# Before the tree a layout may recover its registers alone, so that the
# tree and the hold repair see their final flavor.
set recovery_only_registers [expr { [info exists ::env(EFU_RECOVERY_ONLY_REGISTERS)] && $::env(EFU_RECOVERY_ONLY_REGISTERS) }]

# Worst setup slack over the cell's signal pins, in ps
proc recovery_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == "NULL" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Candidates and the twin one flavor up
set recovery_twin [dict create]
foreach inst [$recovery_block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if { [$master getType] != "CORE" || [$inst isDoNotTouch] } {
    continue
  }
  if { [regexp {^(clkbuf|clkload|spare_)} $name] || [regexp {^(ICG|TIE|DECAP|FILLER|TAPCELL)} [$master getName]] } {
    continue
  }
  if { $recovery_keep_registers && [$master isSequential] } {
    continue
  }
  if { $recovery_only_registers && ![$master isSequential] } {
    continue
  }
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavor] } {
    continue
  }
  set twin [$recovery_db findMaster $stem[dict get $recovery_up $flavor]]
  if { $twin != "NULL" } {
    dict set recovery_twin $name [list $twin $master]
  }
}
utl::info FLW 981 "Threshold recovery: [dict size $recovery_twin] cells have a flavor above their own."

set recovery_swapped 0
foreach threshold_ps [list 400 250 160 110 80 60 $::env(EFU_RECOVERY_SLACK)] {
  set threshold $threshold_ps
  if { $threshold < $recovery_limit } {
    continue
  }

  # Swap every candidate above the round's threshold
  set batch {}
  dict for {name pair} $recovery_twin {
    set inst [$recovery_block findInst $name]
    if { [recovery_slack $inst] > $threshold } {
      lappend batch $name
    }
  }
  foreach name $batch {
    replace_cell [$recovery_block findInst $name] [[lindex [dict get $recovery_twin $name] 0] getName]
  }

  # Undo the swaps on paths that fell under the bound, until none is left
  for { set round 0 } { $round < 6 } { incr round } {
    set undo {}
    foreach name $batch {
      if { [recovery_slack [$recovery_block findInst $name]] < $recovery_limit } {
        lappend undo $name
      }
    }
    if { $undo == {} } {
      break
    }
    foreach name $undo {
      replace_cell [$recovery_block findInst $name] [[lindex [dict get $recovery_twin $name] 1] getName]
    }
    set undone [dict create]
    foreach name $undo {
      dict set undone $name 1
    }
    set kept {}
    foreach name $batch {
      if { ![dict exists $undone $name] } {
        lappend kept $name
      }
    }
    set batch $kept
  }

  # A swapped cell may go up again in a later round
  foreach name $batch {
    set inst [$recovery_block findInst $name]
    dict unset recovery_twin $name
    if { [regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavor] } {
      set twin [$recovery_db findMaster $stem[dict get $recovery_up $flavor]]
      if { $twin != "NULL" } {
        dict set recovery_twin $name [list $twin [$inst getMaster]]
      }
    }
  }
  incr recovery_swapped [llength $batch]
  utl::info FLW 982 [format "Threshold recovery above %d ps: %d cells kept, worst slack %.1f ps." \
    $threshold_ps [llength $batch] [expr { [sta::worst_slack_cmd max] * 1e12 }]]
}
utl::info FLW 983 "Threshold recovery: $recovery_swapped swaps kept."

# ------------------------------------------------------------------
# One cell at a time
# ------------------------------------------------------------------

# A round undoes every swap on a path that fell under the bound, though
# that path could often keep some of them. Where the settings ask for
# it, each cell left with a flavor above its own is tried alone, from the
# largest slack down, and goes up as far as its paths allow.
if { [info exists ::env(EFU_RECOVERY_ONE_BY_ONE)] && $::env(EFU_RECOVERY_ONE_BY_ONE) } {
  set single {}
  dict for {name pair} $recovery_twin {
    set slack [recovery_slack [$recovery_block findInst $name]]
    if { $slack > $recovery_limit } {
      lappend single [list $name $slack]
    }
  }
  set single_swapped 0
  foreach entry [lsort -real -decreasing -index 1 $single] {
    set name [lindex $entry 0]
    set inst [$recovery_block findInst $name]
    while { [dict exists $recovery_twin $name] } {
      lassign [dict get $recovery_twin $name] twin master
      replace_cell $inst [$twin getName]
      if { [recovery_slack $inst] < $recovery_limit } {
        replace_cell $inst [$master getName]
        break
      }
      incr single_swapped
      dict unset recovery_twin $name
      if { [regexp {^(.*_ASAP7_75t_)(SL|L)$} [$twin getName] -> stem flavor] } {
        set next [$recovery_db findMaster $stem[dict get $recovery_up $flavor]]
        if { $next != "NULL" } {
          dict set recovery_twin $name [list $next $twin]
        }
      }
    }
  }
  utl::info FLW 984 [format "Threshold recovery one cell at a time: %d cells tried, %d swaps kept, worst slack %.1f ps." \
    [llength $single] $single_swapped [expr { [sta::worst_slack_cmd max] * 1e12 }]]
}

