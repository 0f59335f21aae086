# ------------------------------------------------------------------
# clock_tree_1ghz.tcl : grade's threshold recovery before the tree
# ------------------------------------------------------------------

# Synthesis at the grade's period took fast flavors on cones with
# hundreds of ps to spare. They go up before the tree, while every
# macro is still clocked, and the repair after the tree takes back what
# the built clock needs.
estimate_parasitics -placement
report_worst_slack -max -digits 1
source [file join [file dirname [info script]] vt_recovery.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] clock_tree.tcl]
