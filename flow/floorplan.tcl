# ------------------------------------------------------------------
# floorplan.tcl : scan flops swapped in after the outline
# ------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
