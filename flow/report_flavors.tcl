# ------------------------------------------------------------------
# report_flavors.tcl : threshold flavor and slack of every cell
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# Database of the stage and the constraints saved with it
set stage $::env(EFU_FLAVOR_STAGE)
set sdc_of_stage [dict create \
  1_synth          1_synth.sdc \
  2_floorplan      2_floorplan.sdc \
  3_3_place_gp     3_place.sdc \
  3_4_place_resized 3_place.sdc \
  3_place          3_place.sdc \
  4_cts            4_cts.sdc \
  5_1_grt          5_1_grt.sdc \
  5_2_route_drt    5_route.sdc \
  5_2_route        5_route.sdc \
  6_final          6_final.sdc]
if { ![dict exists $sdc_of_stage $stage] } {
  utl::error FLW 970 "No constraints are known for stage $stage."
}
load_design $stage.odb [dict get $sdc_of_stage $stage]

# ------------------------------------------------------------------
# Parasitics of the stage
# ------------------------------------------------------------------

# Before the tree the clocks are ideal, as the flow times them there.
# Routed stages are extracted, as the routed threshold recovery does.
if { [string match {[456]_*} $stage] } {
  set_propagated_clock [all_clocks]
}
if { [string match {3_*} $stage] || $stage == "4_cts" } {
  estimate_parasitics -placement
} elseif { $stage == "5_1_grt" } {
  estimate_parasitics -global_routing
} elseif { [string match {[56]_*} $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/flavors_$stage.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/flavors_$stage.spef
  }
  file delete $::env(RESULTS_DIR)/flavors_$stage.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ------------------------------------------------------------------
# One row a cell
# ------------------------------------------------------------------

# Worst setup slack over the cell's signal pins at the slow corner, in
# ps, or none where no path is timed through it.
proc cell_slack { inst } {
  set worst {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == "NULL" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e6 && ($worst == {} || $slack < $worst) } {
      set worst $slack
    }
  }
  if { $worst == {} } {
    return none
  }
  return [format %.1f $worst]
}

set table_file $::env(REPORTS_DIR)/flavors_$stage.tsv
set table [open $table_file w]
puts $table "instance\tmaster\tslack_ps"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $master] } {
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  puts $table "[$inst getName]\t$master\t[cell_slack $inst]"
  incr rows
}
close $table
utl::info FLW 971 "Flavors of $rows cells at $stage written to $table_file."
