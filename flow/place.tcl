# ------------------------------------------------------------------
# place.tcl : port registers, spares and chains after global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The cells added here get their supply pins too.
global_connect

# ------------------------------------------------------------------
# Register flavors
# ------------------------------------------------------------------

# Synthesis maps every register to LVT. Where the settings give a bound,
# registers whose worst placed path keeps it go to a slower flavor here,
# before the tree, so that the tree and the hold repair see the flavor
# that the layout keeps.
if { [info exists ::env(EFU_REGISTER_RECOVERY_SLACK)] } {
  estimate_parasitics -placement
  set ::env(EFU_RECOVERY_SLACK)          $::env(EFU_REGISTER_RECOVERY_SLACK)
  set ::env(EFU_RECOVERY_ONLY_REGISTERS) 1
  source [file join [file dirname [info script]] vt_recovery.tcl]
  unset ::env(EFU_RECOVERY_ONLY_REGISTERS)
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
