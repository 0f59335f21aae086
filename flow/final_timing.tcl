# ------------------------------------------------------------------
# final_timing.tcl : routed timing and threshold mix
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Timing at each corner
# ------------------------------------------------------------------

# The final report reads its SPEF for all corners at once. Reading it
# for each corner on its own gives the fast corner its own hold figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_clock_skew

# ------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------

# SLVT may take at most 25% of the standard cells (taps, fill and
# macros not counted).
set cells 0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [$master isEndCap] || [$master isFiller]
       || [$master getType] == "CORE_WELLTAP" || [string match DECAP* [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] } {
    dict incr flavors $flavor
  }
}
dict for {flavor count} $flavors {
  puts [format "flavor %-2s %6d cells %5.1f%%" $flavor $count [expr { 100.0 * $count / $cells }]]
}
