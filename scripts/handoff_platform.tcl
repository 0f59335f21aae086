# ------------------------------------------------------------------
# handoff_platform.tcl : platform Liberty and LEF for the hand-off
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The files that the layout flow reads at one corner (ss, tt or ff), in
# every threshold flavor. The table macros have a typical view alone,
# which serves at every corner.
proc platform_libraries { corner } {
  global platform_dir
  set folder  $platform_dir/lib/NLDM
  set process [string toupper $corner]
  set files {}
  foreach flavor {LVT RVT SLVT} {
    lappend files \
      $folder/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib \
      $folder/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  }
  foreach macro [expr { [info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : {fakeram_256x64 fakeram7_256x32} }] {
    lappend files $folder/$macro.lib
  }
  return $files
}

set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
