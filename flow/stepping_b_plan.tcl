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
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir stepping_common.tcl]
source [file join $flow_dir stepping_b_roles.tcl]

plan_settings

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

# Stepping A's slack at every pin that a trial can load, at the same
# parasitics
set baseline_pins [list [iterm_name [pin_of $hold_bit D]]]
foreach net [list $complete_net $select_net [net_of $hold_bit D]] {
  lappend baseline_pins {*}[driver_pins $net]
}
dict for {source entry} $change_sources {
  foreach copy [copies_of [source_net $source]] {
    lappend baseline_pins {*}[driver_pins [lindex $copy 0]]
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_*_flop [$inst getName]] } {
    lappend baseline_pins [iterm_name [pin_of $inst QN]]
  }
}
set baseline [baseline_slacks $baseline_pins]
utl::info FLW 989 "Stepping A at placement parasitics: [dict size $baseline] slacks at [llength [lsort -unique $baseline_pins]] pins"

set trials 0
set plan [distance_plan]
lassign [trial $plan] best_score best_worst
utl::info FLW 990 [format "Plan by distance: margin %.1f ps at %s" $best_score $best_worst]
set distance_score $best_score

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
  try_roles {flop set_gate}
  try_sources [dict keys $change_sources]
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
report_points
foreach name {stepping_b_oor_set stepping_b_oor_next stepping_b_status_1} {
  report_checks -through [get_nets $name] -path_delay max -digits 1
  report_checks -through [get_nets $name] -path_delay min -digits 1
}
