# ------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one corner
# ------------------------------------------------------------------

# Run once for each corner, with that corner alone loaded. With both
# loaded, the fast model gets the slow clock-to-output, which hides hold
# misses at the top. The SDC is the final one without its
# set_driving_cell lines, which name the slow library. Left in, the
# clock port's driver would be counted into every arc of the model.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

set corner  $::env(CORNERS)
set out_dir $::env(VIEWS_DIR)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/efu_$corner.spef
read_spef $out_dir/efu_$corner.spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Timing model, abstract and netlist
# ------------------------------------------------------------------

# The model carries the tree's own latency, not the source latency of
# the SDC.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name efu_$corner $out_dir/efu_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/efu.lef
  write_verilog -remove_cells [find_physical_only_masters] $out_dir/efu.v
}
