# ------------------------------------------------------------------
# eco.tcl : timing repair on the routed block, one mode
# ------------------------------------------------------------------

# Run once with the shift SDC and then with the functional one. The
# flow before routing sees the functional mode alone, so hold from the
# scan inputs and removal at the reset synchronizers in shift mode are
# first repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set mode  [file rootname $::env(ECO_OUTPUT)]

# ------------------------------------------------------------------
# Extracted timing before
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${mode}_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${mode}_before.spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Every cell's place and master are noted first, so that the nets of new,
# moved and resized cells can be found and routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing_helper
detailed_placement

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "ECO: [dict size $changed] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${mode}_drc.rpt -verbose 1
check_placement
global_connect

# ------------------------------------------------------------------
# Extracted timing after
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${mode}_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${mode}_after.spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
