# ------------------------------------------------------------------
# stepping_b.tcl : stepping B as a metal-only change of stepping A
# ------------------------------------------------------------------

# Reads stepping A's final routed database and changes connections only:
# no cell is added, removed, moved or resized. The threshold's bits 1 and
# 0 move to tie-low outputs, and the sticky out-of-range bit is built
# from the spare cells of the plan, or by distance where no plan is
# given.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir stepping_common.tcl]
source [file join $flow_dir stepping_b_roles.tcl]

connect_threshold
find_sticky_nets

if { [info exists ::env(ECO_SPARE_PLAN)] && $::env(ECO_SPARE_PLAN) != "" } {
  set plan [read_plan $::env(ECO_SPARE_PLAN)]
} else {
  set plan [distance_plan]
}

report_spares $plan
connect_sticky $plan
spares_used $plan

set spare [plan_spares $plan]
set flop [dict get $spare flop]
lassign [chain_position $flop] chain_input position
utl::info FLW 987 "Sticky flop [$flop getName]: clock [[net_of $flop CLK] getName], scan chain from $chain_input, position $position"

set stream [open $::env(RESULTS_DIR)/6_0_stepping_b_points.txt w]
puts $stream [join [change_points] "\n"]
close $stream

route_touched "Stepping B" $::env(REPORTS_DIR)/6_0_stepping_b_drc.rpt
extracted_timing $::env(RESULTS_DIR)/6_0_stepping_b.spef {stepping_b_oor_next stepping_b_status_1}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
