# ------------------------------------------------------------------
# vt_recovery_routed.tcl : threshold recovery on the routed block
# ------------------------------------------------------------------

# Runs twice on the routed block: after detailed routing, ahead of the
# timing ECO, and again before fill, on the database that the ECO wrote.
# A swap between flavors keeps footprint and pins, so no wire is touched.
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_recovery.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_recovery.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set ::env(EFU_RECOVERY_SLACK)          $::env(EFU_RECOVERY_ROUTED_SLACK)
set ::env(EFU_RECOVERY_KEEP_REGISTERS) 1
if { [info exists ::env(EFU_RECOVERY_ROUTED_ONE_BY_ONE)] } {
  set ::env(EFU_RECOVERY_ONE_BY_ONE) $::env(EFU_RECOVERY_ROUTED_ONE_BY_ONE)
}
source [file join [file dirname [info script]] vt_recovery.tcl]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
