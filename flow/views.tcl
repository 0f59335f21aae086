# ------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one corner
# ------------------------------------------------------------------

# Run in a session of its own for each corner, with that corner alone
# loaded. With two loaded, the fast model got the slow clock-to-output,
# which hides hold misses at the top. A first pass writes the corner's
# SPEF, and at SS the abstract and netlist. A second pass, given the
# hand-off SDC of a mode in VIEWS_SDC, writes the timing model on that
# SPEF. VIEWS_MODEL names the model of a mode other than the functional.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner  $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)

if { ![info exists ::env(VIEWS_SDC)] } {

  # ----------------------------------------------------------------
  # Parasitics, abstract and netlist
  # ----------------------------------------------------------------

  # The platform's rules hold a single RC model, which sign-off also
  # takes at SS, TT and FF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/efu_$corner.spef

  if { $corner == "ss" } {
    write_abstract_lef -bloat_occupied_layers $out_dir/efu.lef
    write_verilog -remove_cells [find_physical_only_masters] $out_dir/efu.v
  }

} else {

  # ----------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------

  # The SDC has no set_driving_cell lines, which name the slow library.
  # Left in, the clock port's driver would be counted into every arc.
  read_sdc $::env(VIEWS_SDC)
  read_spef $out_dir/efu_$corner.spef
  set_propagated_clock [all_clocks]

  # The model carries the tree's own latency, not a source latency.
  set_clock_latency -source 0 [all_clocks]

  set model efu_$corner
  if { [info exists ::env(VIEWS_MODEL)] } {
    set model $::env(VIEWS_MODEL)
  }
  write_timing_model -library_name $model $out_dir/$model.lib
}
