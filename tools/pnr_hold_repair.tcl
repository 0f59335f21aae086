# ------------------------------------------------------------------
# pnr_hold_repair.tcl : hold repair only at ends under the margin
# ------------------------------------------------------------------

# Sourced in place of the platform's PLATFORM_TCL, which it sources
# first. laypnr's hold repair also pads ends that already meet the hold
# margin. With -hold_missed_only every repair of the flow adds delay only
# at ends under HOLD_SLACK_MARGIN, and aims them at the margin.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

if { [info procs repair_timing_helper_padded] == {} } {
  rename repair_timing_helper repair_timing_helper_padded
  proc repair_timing_helper { args } {
    repair_timing_helper_padded {*}$args -hold_missed_only
  }
}
