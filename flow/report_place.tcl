# ------------------------------------------------------------------
# report_place.tcl : timing, size and flavor mix after placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance}
report_checks -path_delay max -corner slow -from [get_ports {op_*}] -group_path_count 3 -format end
report_checks -path_delay max -corner slow -to [get_ports {op_ready res_*}] -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set cells 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [$master isEndCap] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] } {
    dict incr flavors $flavor
  }
}

set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu) / $dbu }]
puts [format "cells %d, cell area %.0f um2, core %.0f um2" $cells $area $core_area]
dict for {flavor count} $flavors {
  puts [format "flavor %-2s %6d cells %5.1f%%" $flavor $count [expr { 100.0 * $count / $cells }]]
}
report_design_area
