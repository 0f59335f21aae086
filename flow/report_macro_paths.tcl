# ------------------------------------------------------------------
# report_macro_paths.tcl : slack at the table macros after global route
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# Parasitics of the global route, as the flow's own report of the stage
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Table macros and their capture registers
# ------------------------------------------------------------------

set macro_inputs  {}
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set cell [get_cells [$inst getName]]
  lappend macro_inputs  {*}[get_pins -of_objects $cell -filter "direction == input"]
  lappend macro_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set captures [get_cells -hierarchical -filter "ref_name =~ SDF*" u_tables.tab_*]

# ------------------------------------------------------------------
# Worst setup slack of each group at the slow corner
# ------------------------------------------------------------------

proc worst { label args } {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } {
    utl::error FLW 960 "No path for $label."
  }
  set path [lindex $paths 0]
  puts [format "macro paths: %-26s %8.1f ps  %s -> %s" $label \
    [expr { [$path slack] * 1e12 }] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

worst "into the macros"        -to $macro_inputs
worst "out of the macros"      -from $macro_outputs
worst "from capture registers" -from $captures
worst "whole block"
report_checks -path_delay max -corner slow -to $macro_inputs -group_path_count 3 -format end
report_checks -path_delay max -corner slow -from $captures -group_path_count 3 -format end
