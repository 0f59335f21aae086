# ------------------------------------------------------------------
# place.tcl : port registers, spares and chains after global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The cells added here get their supply pins too.
global_connect
