# ------------------------------------------------------------------
# stepping_c.tcl : stepping C as a metal-only change of stepping B
# ------------------------------------------------------------------

# Reads stepping B's final routed database and changes connections only:
# no cell is added, removed, moved or resized. CONTROL.OOR_HIGH is built
# from the spare cells of the plan, or by distance where no plan is
# given, and drives the threshold's bits 1 and 0.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir stepping_common.tcl]
source [file join $flow_dir stepping_c_roles.tcl]

find_control_nets

if { [info exists ::env(ECO_SPARE_PLAN)] && $::env(ECO_SPARE_PLAN) != "" } {
  set plan [read_plan $::env(ECO_SPARE_PLAN)]
} else {
  set plan [distance_plan]
}

report_spares $plan
connect_change $plan
spares_used $plan

set flop [find_inst [dict get $plan flop]]
lassign [clock_source $flop] clock_port clock_cells
if { $clock_port != "clk" } {
  fail "the control flop [$flop getName] is clocked from $clock_port"
}
lassign [chain_position $flop] chain_input position
utl::info FLW 987 "Control flop [$flop getName]: clock [[net_of $flop CLK] getName] from port $clock_port through $clock_cells buffers, scan chain from $chain_input, position $position"

set stream [open $::env(RESULTS_DIR)/6_0_stepping_c_points.txt w]
puts $stream [join [change_points] "\n"]
close $stream

# The operand's path from the capture registers into the registers that
# the compare feeds, the flop's path through its inverter and the
# compare, and the port's path into the capture registers, which the
# change leaves alone
set compare_registers {}
foreach cell $threshold_cells {
  lappend compare_registers {*}[fanout_cone_registers $cell]
}
set compare_registers [lsort -unique $compare_registers]
set capture_registers {}
foreach inst [$block getInsts] {
  if { [string match {u_reduce.capture_*} [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential] } {
    lappend capture_registers [$inst getName]
  }
}
utl::info FLW 996 "The compare feeds [join $compare_registers {, }]"
set stream [open $::env(RESULTS_DIR)/6_0_stepping_c_named.txt w]
puts $stream [join [list operand_to_the_compare_registers $capture_registers "" $compare_registers] "\t"]
puts $stream [join [list flop_through_the_compare [$flop getName] [iterm_name [pin_of [find_inst [dict get $plan control_inv]] Y]] ""] "\t"]
puts $stream [join [list port_to_the_capture_registers {op_data*} "" $capture_registers] "\t"]
close $stream

route_touched "Stepping C" $::env(REPORTS_DIR)/6_0_stepping_c_drc.rpt
extracted_timing $::env(RESULTS_DIR)/6_0_stepping_c.spef {stepping_c_oor_high stepping_c_next stepping_c_control_0}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
