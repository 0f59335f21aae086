# ------------------------------------------------------------------
# vt_recovery_tree.tcl : threshold recovery on the built tree
# ------------------------------------------------------------------

# Runs before global routing, once the tree's hold repair is in. The
# clocks are propagated now, so paths that the ideal clock held under
# the bound before the tree can go up.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set ::env(EFU_RECOVERY_SLACK)          $::env(EFU_RECOVERY_TREE_SLACK)
set ::env(EFU_RECOVERY_KEEP_REGISTERS) 1
source [file join [file dirname [info script]] vt_recovery.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
