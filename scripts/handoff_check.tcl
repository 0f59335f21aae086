# ------------------------------------------------------------------
# handoff_check.tcl : read one hand-off view back
# ------------------------------------------------------------------

# Run by scripts/handoff_check.py in a fresh session for each view. The
# view is read between the HANDOFF-READ and HANDOFF-END lines, where the
# caller allows no warning. PORT and RESULT lines carry what it compares.
set here [file dirname [file normalize [info script]]]
source $here/handoff_platform.tcl

set views $::env(HANDOFF_DIR)
set view  $::env(HANDOFF_VIEW)

proc read_netlist { corner } {
  global views
  foreach library [platform_libraries $corner] {
    read_liberty $library
  }
  read_verilog $views/efu.v
  link_design efu
}

proc print_netlist_ports {} {
  foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port direction]"
  }
}

# ------------------------------------------------------------------
# Liberty, one mode and corner
# ------------------------------------------------------------------

# The library is named like its file (efu_ss, efu_shift_ff).
if { $view == "liberty" } {
  set model $::env(HANDOFF_MODEL)
  puts "HANDOFF-READ $views/$model.lib"
  read_liberty $views/$model.lib
  puts "HANDOFF-END"

  set cell [get_lib_cells -quiet $model/efu]
  if { $cell == "" } {
    error "$model.lib has no cell efu in a library $model"
  }
  puts "RESULT area [get_property $cell area]"
  foreach pin [get_lib_pins $model/efu/*] {
    puts "PORT [get_full_name $pin] [get_property $pin direction]"
  }
}

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

if { $view == "lef" } {
  read_lef $platform_tech_lef
  puts "HANDOFF-READ $views/efu.lef"
  read_lef $views/efu.lef
  puts "HANDOFF-END"

  set master [[ord::get_db] findMaster efu]
  if { $master == "NULL" } {
    error "efu.lef has no macro efu"
  }
  puts "RESULT class [$master getType]"
  puts "RESULT width [ord::dbu_to_microns [$master getWidth]]"
  puts "RESULT height [ord::dbu_to_microns [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    puts "PORT [$mterm getName] [string tolower [$mterm getIoType]] [$mterm getSigType]"
  }
}

# ------------------------------------------------------------------
# SPEF against the netlist, one corner
# ------------------------------------------------------------------

# A driver without parasitics passes only where its net has no load,
# as on the open outputs of spare gates and adders.
if { $view == "spef" } {
  set corner $::env(HANDOFF_CORNER)
  read_netlist $corner
  puts "HANDOFF-READ $views/efu_$corner.spef"
  read_spef $views/efu_$corner.spef
  puts "HANDOFF-END"

  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    error "no count of partially annotated drivers in the report"
  }
  set unannotated 0
  set loaded 0
  foreach line [split $report "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      puts "LOADED $name"
      incr loaded
    }
  }
  puts "RESULT cell_outputs [llength [get_pins -quiet -hierarchical * -filter "direction == output"]]"
  puts "RESULT unannotated $unannotated"
  puts "RESULT partially_annotated $partial"
  puts "RESULT unannotated_with_loads $loaded"
}

# ------------------------------------------------------------------
# SDC with the netlist, one mode
# ------------------------------------------------------------------

# SS and FF are loaded, so the slack figures after the read are the
# worst of both. They are for the record and gate nothing.
if { $view == "sdc" } {
  set mode $::env(HANDOFF_MODE)
  define_corners ss ff
  foreach corner {ss ff} {
    foreach library [platform_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  puts "HANDOFF-READ $views/efu.v"
  read_verilog $views/efu.v
  link_design efu
  puts "HANDOFF-END"
  print_netlist_ports

  puts "HANDOFF-READ $views/efu_$mode.sdc"
  read_sdc $views/efu_$mode.sdc
  puts "HANDOFF-END"

  puts "RESULT clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
  puts "RESULT propagated [llength [lmap clock [all_clocks] { if { ![get_property $clock is_propagated] } continue; set clock }]]"
  foreach corner {ss ff} {
    read_spef -corner $corner $views/efu_$corner.spef
  }
  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable hold  { report_worst_slack -min -digits 1 }
  puts "RESULT setup_slack [lindex $setup end]"
  puts "RESULT hold_slack [lindex $hold end]"
}
