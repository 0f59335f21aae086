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
source [file join [file dirname [file normalize [info script]]] stepping_b_common.tcl]

connect_threshold
find_sticky_nets

if { [info exists ::env(ECO_SPARE_PLAN)] && $::env(ECO_SPARE_PLAN) != "" } {
  set plan [read_plan $::env(ECO_SPARE_PLAN)]
} else {
  set plan [distance_plan]
}

set spare [plan_spares $plan]
set partial [dict create]
dict for {role kind} $sticky_roles {
  set inst [dict get $spare $role]
  utl::info FLW 984 [format "Spare %s for %s, %.1f um from its target" [$inst getName] $role \
    [expr { [distance [center $inst] [role_target $partial $role]] / $dbu }]]
  dict set partial $role [$inst getName]
}
connect_sticky $plan

set used_spares {}
dict for {role kind} $sticky_roles {
  lappend used_spares [dict get $plan $role]
}
utl::info FLW 985 "Spares used: [join $used_spares {, }]"

set flop [dict get $spare flop]
lassign [chain_position $flop] chain_input position
utl::info FLW 987 "Sticky flop [$flop getName]: clock [[net_of $flop CLK] getName], scan chain from $chain_input, position $position"

set stream [open $::env(RESULTS_DIR)/6_0_stepping_b_points.txt w]
puts $stream [join [change_points] "\n"]
close $stream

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
