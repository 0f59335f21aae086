# ------------------------------------------------------------------
# stepping_c_plan.tcl : spares of stepping C chosen by timing
# ------------------------------------------------------------------

# Runs on a scratch copy of stepping B's final database, which it never
# writes. Each trial connects the threshold select bit, estimates
# parasitics from placement and reads the slack at every point of the
# change. The plan that keeps the most margin is written for the change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir stepping_common.tcl]
source [file join $flow_dir stepping_c_roles.tcl]

plan_settings
find_control_nets

# ------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------

# Stepping B's slack at every pin that a trial can load or reach, at the
# same parasitics
set baseline_pins [list [iterm_name [pin_of $hold_bit D]]]
foreach net [list $complete_net $write_net [net_of $hold_bit D] {*}$select_terms] {
  lappend baseline_pins {*}[driver_pins $net]
}
dict for {source entry} $change_sources {
  foreach copy [copies_of [source_net $source]] {
    lappend baseline_pins {*}[driver_pins [lindex $copy 0]]
  }
}
foreach inst [list {*}$threshold_cells {*}[$block getInsts]] {
  if { $inst in $threshold_cells || [string match spare_*_flop [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend baseline_pins [iterm_name $iterm]
      }
    }
  }
}
set baseline [baseline_slacks $baseline_pins]
utl::info FLW 989 "Stepping B at placement parasitics: [dict size $baseline] slacks at [llength [lsort -unique $baseline_pins]] pins"

set trials 0
set plan [distance_plan]
lassign [trial $plan] best_score best_worst
utl::info FLW 990 [format "Plan by distance: margin %.1f ps at %s" $best_score $best_worst]
set distance_score $best_score

if { $candidates > 1 } {

  # The flop sets where the gates go, so each nearby flop is tried with
  # its own gates by distance.
  set flops [spares_by_distance flop [role_target $plan flop] $candidates {}]
  foreach flop [lrange $flops 1 end] {
    try_plan [distance_plan [$flop getName]] "flop [$flop getName]"
  }

  # Each gate in turn, the inverter to the threshold pins also by the
  # compare, then every source
  try_roles {flop}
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

connect_change $plan
estimate_parasitics -placement
report_points
foreach name {stepping_c_oor_high stepping_c_next stepping_c_control_0} {
  report_checks -through [get_nets $name] -path_delay max -digits 1
  report_checks -through [get_nets $name] -path_delay min -digits 1
}
