# ------------------------------------------------------------------
# check_reset_outputs.tcl : reset cuts of the ports are timed
# ------------------------------------------------------------------

# An asserting reset pulls op_ready, and reg_ack with reg_rdata, low
# through the clear-to-output arc of its synchronizer. Each such path
# must be bounded by the functional SDC and met, and no other path may
# lead from a reset pin to an output unbounded. Run on one stepping's
# hand-off views at one corner as:
#   sta -no_splash -exit scripts/check_reset_outputs.tcl
# with HANDOFF_DIR, CHECK_CORNER (ss, tt or ff) and FLOW_HOME set, and
# CHECK_SDC to time another SDC than the views' own. Exits 1 on a miss.
set here [file dirname [file normalize [info script]]]
source $here/handoff_platform.tcl

set views  $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set sdc    [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/efu_func.sdc" }]

# ------------------------------------------------------------------
# Routed design and constraints
# ------------------------------------------------------------------

foreach library [platform_libraries $corner] {
  read_liberty $library
}
read_verilog $views/efu.v
link_design efu
read_spef $views/efu_$corner.spef

# The paths pass a clear arc, which the timer leaves out by default. It
# is followed here whatever the SDC says, so that a path the SDC leaves
# unbounded is found.
set sta_preset_clear_arcs_enabled 1
read_sdc $sdc

# ------------------------------------------------------------------
# Bounded cuts
# ------------------------------------------------------------------

set cuts {
  rst_n     {op_ready}
  reg_rst_n {reg_ack reg_rdata[*]}
}

set failures 0
foreach {reset outputs} $cuts {
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    set paths [find_timing_paths -from [get_ports $reset] -to $port -path_delay max]
    if { [llength $paths] == 0 } {
      puts "MISS $reset -> $name: no bounded path"
      incr failures
      continue
    }
    set path     [lindex $paths 0]
    set slack    [sta::time_sta_ui [$path slack]]
    set arrival  [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    puts [format "PATH %-9s -> %-14s arrival %7.1f  required %7.1f  slack %7.1f" \
            $reset $name $arrival $required $slack]
    if { $slack < 0 } {
      puts "MISS $reset -> $name: slack [format %.1f $slack]"
      incr failures
    }
  }
}

# ------------------------------------------------------------------
# No other reset path to an output
# ------------------------------------------------------------------

set paths [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -to [all_outputs] \
             -unconstrained -path_delay max -group_path_count 1000 -endpoint_path_count 1]
set unbounded 0
foreach path $paths {
  if { [$path is_unconstrained] } {
    puts "MISS [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]: unbounded"
    incr unbounded
  }
}
puts "reset paths to outputs at $corner: [llength $paths], unbounded $unbounded"
incr failures $unbounded

if { $failures > 0 } {
  puts "RESET OUTPUTS FAIL: $failures at $corner"
  exit 1
}
puts "RESET OUTPUTS PASS at $corner"
