# ------------------------------------------------------------------
# stepping_b_plan.tcl : spares of stepping B chosen by timing
# ------------------------------------------------------------------

# Runs on a scratch copy of stepping A's final database, which it never
# writes. Each trial connects the sticky bit, estimates parasitics from
# placement and reads the slack at every point of the change. The plan
# that keeps the most margin is written for the change itself.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] stepping_b_common.tcl]

set candidates 1
if { [info exists ::env(ECO_SPARE_CANDIDATES)] } {
  set candidates $::env(ECO_SPARE_CANDIDATES)
}
set setup_margin 0
if { [info exists ::env(SETUP_SLACK_MARGIN)] } {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
set hold_margin 0
if { [info exists ::env(HOLD_SLACK_MARGIN)] } {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}

# The threshold's tie pins take no part in the choice, and stay
# connected through every trial.
connect_threshold
set threshold_connections $original
set threshold_nets $touched
set original [dict create]
set touched  [dict create]
find_sticky_nets

# ------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------

proc slack_of { pin kind } {
  set value [get_property [get_pins $pin] $kind]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

# A point's floor is the repair's margin, or stepping A's own slack at
# the same parasitics where that is lower, so that a path of A that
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
  connect_sticky $plan
  estimate_parasitics -placement
  lassign [score_of [change_points]] score worst
  undo_connections
  incr ::trials
  return [list $score $worst]
}

# Stepping A's slack at every pin that a trial can load, at the same
# parasitics
proc driver_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}

set baseline_pins [list [iterm_name [pin_of $hold_bit D]]]
foreach net [list $complete_net $select_net [net_of $hold_bit D]] {
  lappend baseline_pins {*}[driver_pins $net]
}
dict for {source entry} $sticky_sources {
  foreach copy [copies_of [source_net $source]] {
    lappend baseline_pins {*}[driver_pins [lindex $copy 0]]
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_*_flop [$inst getName]] } {
    lappend baseline_pins [iterm_name [pin_of $inst QN]]
  }
}
estimate_parasitics -placement
set baseline [dict create]
foreach pin [lsort -unique $baseline_pins] {
  foreach kind {slack_max slack_min} {
    set slack [slack_of $pin $kind]
    if { $slack != "" } {
      dict set baseline "$pin $kind" $slack
    }
  }
}
utl::info FLW 989 "Stepping A at placement parasitics: [dict size $baseline] slacks at [llength [lsort -unique $baseline_pins]] pins"

set trials 0
set plan [distance_plan]
lassign [trial $plan] best_score best_worst
utl::info FLW 990 [format "Plan by distance: margin %.1f ps at %s" $best_score $best_worst]
set distance_score $best_score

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
# nearest to each cell outside the sticky bit that its gate joins.
proc role_candidates { plan role } {
  set held {}
  dict for {other name} $plan {
    if { [dict exists $::sticky_roles $other] && $other != $role } {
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

if { $candidates > 1 } {

  # The flop sets where the gates go, so each nearby flop is tried with
  # its own gates by distance, for both forms of the set term.
  set flops [spares_by_distance flop [role_target $plan flop] $candidates {}]
  foreach polarity {0 1} {
    foreach flop $flops {
      if { $polarity == 0 && $flop == [lindex $flops 0] } {
        continue
      }
      try_plan [distance_plan [$flop getName] $polarity] "flop [$flop getName], set polarity $polarity"
    }
  }

  # The set term in both forms, at each spare near its place or near the
  # result registers, with each pair of the nearest copies of the
  # polarity that it takes
  set start $plan
  foreach polarity {0 1} {
    set form [dict replace $start set_polarity $polarity]
    foreach name [role_candidates $form set_gate] {
      set candidate [dict replace $form set_gate $name]
      set point [center [find_inst $name]]
      foreach valid [copies_by_distance [source_net valid_copy] $polarity $point $candidates] {
        foreach oor [copies_by_distance [source_net oor_copy] $polarity $point $candidates] {
          set trial_plan [dict replace $candidate valid_copy [$valid getName] oor_copy [$oor getName]]
          if { $trial_plan != $plan } {
            try_plan $trial_plan "set_gate $name, set polarity $polarity, copies [$valid getName] [$oor getName]"
          }
        }
      }
    }
  }

  # The result copies, then each other gate in turn, then every source
  # again
  try_sources {valid_copy oor_copy}
  dict for {role kind} $sticky_roles {
    if { $role in {flop set_gate} } {
      continue
    }
    foreach name [role_candidates $plan $role] {
      if { $name != [dict get $plan $role] } {
        try_plan [dict replace $plan $role $name] "$role $name"
      }
    }
  }
  try_sources [dict keys $sticky_sources]
}

utl::info FLW 992 [format "Plan: margin %.1f ps at %s, against %.1f ps by distance, after %d trials" \
  $best_score $best_worst $distance_score $trials]
dict for {key value} $plan {
  utl::info FLW 993 [format "Plan %-14s %s" $key $value]
}
write_plan $plan $::env(ECO_SPARE_PLAN)

# ------------------------------------------------------------------
# New paths at placement parasitics
# ------------------------------------------------------------------

connect_sticky $plan
set original [dict merge $threshold_connections $original]
set touched  [dict merge $threshold_nets $touched]
estimate_parasitics -placement
proc shown { value } {
  expr { $value == "" ? "-" : [format %.1f $value] }
}

puts [format "%-56s %10s %10s %10s %10s" "Point of the change" "Setup A" "Setup B" "Hold A" "Hold B"]
foreach pin [change_points] {
  set row [list $pin]
  foreach kind {slack_max slack_min} {
    set before ""
    if { [dict exists $baseline "$pin $kind"] } {
      set before [dict get $baseline "$pin $kind"]
    }
    lappend row [shown $before] [shown [slack_of $pin $kind]]
  }
  puts [format "%-56s %10s %10s %10s %10s" {*}$row]
}
foreach name {stepping_b_oor_set stepping_b_oor_next stepping_b_status_1} {
  report_checks -through [get_nets $name] -path_delay max -digits 1
  report_checks -through [get_nets $name] -path_delay min -digits 1
}
