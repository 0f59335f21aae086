# ------------------------------------------------------------------
# check_reset_paths.tcl : no asynchronous reset path into a macro
# ------------------------------------------------------------------

# An asynchronous reset edge must reach the table macros only through
# registers, so that it never lands inside a macro's setup or hold
# window. Run as: sta -no_splash -exit scripts/check_reset_paths.tcl
# with NETLIST set in the environment. Exits 1 on a path or on no macro.

set netlist $::env(NETLIST)
set nldm    [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7/lib/NLDM

# The macro masters that the netlist instantiates
set stream [open $netlist]
set macros [lsort -unique [regexp -all -inline {\mfakeram\w+} [read $stream]]]
close $stream

foreach library [concat [glob $nldm/asap7sc7p5t_*_LVT_SS_*.lib*] \
                        [glob $nldm/asap7sc7p5t_*_RVT_SS_*.lib*]] {
    read_liberty $library
}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}
read_verilog $netlist
link_design efu

# A flop's asynchronous clear or preset passes the reset edge to its output
# at once, so those arcs are followed. STA leaves them out by default, and
# would then take a cleared flop for a register on the way.
set sta_preset_clear_arcs_enabled 1

# Functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set macro_pins {}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        lappend macro_pins $pin
    }
}
if {[llength $macro_pins] == 0} {
    puts "RESET PATHS FAIL: no macro pins found"
    exit 1
}

set paths [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -to $macro_pins \
               -unconstrained -group_path_count 1000 -endpoint_path_count 1]
foreach path $paths {
    puts "reset path to [get_full_name [get_property $path endpoint]]"
}
puts "macro input pins checked: [llength $macro_pins]"
if {[llength $paths] > 0} {
    puts "RESET PATHS FAIL: [llength $paths] macro pins reached from a reset port"
    exit 1
}
puts "RESET PATHS PASS"
