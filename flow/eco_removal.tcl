# ------------------------------------------------------------------
# eco_removal.tcl : removal at the reset synchronizers, shift mode
# ------------------------------------------------------------------

# The functional repair of the reset cut to op_ready can speed up the
# reset net that the shift repair slowed for removal at the synchronizer
# flops. Delay put back on that net would miss the cut's bound again, so
# a flop that misses removal takes instead the flavor with the shortest
# removal time. The flavors share one footprint, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_removal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_removal.spef
}

# ------------------------------------------------------------------
# Removal at the asynchronous clear pins
# ------------------------------------------------------------------

proc removal_slack { pin } {
  set worst 1e30
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set worst [expr { min($worst, [sta::time_sta_ui [$path slack]]) }]
  }
  return $worst
}

set swapped 0
foreach pin [get_pins -hierarchical *reset_sync.stage*/RESETN] {
  set before [removal_slack $pin]
  if { $before >= 0 } {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set fastest [regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL}]
  if { $fastest == $master } {
    utl::warn FLW 972 "[get_full_name $pin] misses removal by [format %.1f [expr { -$before }]] ps on $master."
    continue
  }
  replace_cell $inst $fastest
  incr swapped
  utl::info FLW 973 [format "%s: %s to %s, removal slack %.1f to %.1f ps." \
    [get_full_name $inst] $master $fastest $before [removal_slack $pin]]
}
utl::info FLW 974 "Reset synchronizer flops swapped for removal: $swapped."

# ------------------------------------------------------------------
# Margin on the reset net
# ------------------------------------------------------------------

# A flop that keeps less than the hold margin gets it from the buffers
# between its clear pin and the reset port, each taken one flavor slower
# at a time, from the port on. A buffer's flavor moves its delay by a few
# ps, where a buffer added by the repair would take 20 to 30 ps from the
# cut's bound.
proc reset_buffers { pin } {
  set chain {}
  set net [get_nets -of_objects $pin]
  while { 1 } {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      break
    }
    set inst [get_cells -of_objects $driver]
    if { ![string match BUF* [get_property $inst ref_name]] } {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return $chain
}

set slower {SL L L R}
set margin $::env(HOLD_SLACK_MARGIN)
set slowed 0
foreach pin [get_pins -hierarchical *reset_sync.stage*/RESETN] {
  foreach inst [reset_buffers $pin] {
    if { [removal_slack $pin] >= $margin } {
      break
    }
    set master [get_property $inst ref_name]
    while { [regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor] && [removal_slack $pin] < $margin } {
      set master $stem[dict get $slower $flavor]
      replace_cell $inst $master
      incr slowed
    }
  }
  utl::info FLW 975 [format "%s: removal slack %.1f ps." [get_full_name $pin] [removal_slack $pin]]
}
utl::info FLW 976 "Reset buffers taken to a slower flavor: $slowed steps."

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
