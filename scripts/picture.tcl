# ------------------------------------------------------------------
# picture.tcl : small PNG of a placed layout
# ------------------------------------------------------------------

# Usage: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
# PICTURE_DEF and PICTURE_PNG name another layout or picture.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set def_file $root/build/flow/results/asap7/efu/base/3_place.def
set png_file $root/build/flow/efu_place.png
if { [info exists ::env(PICTURE_DEF)] } {
  set def_file [file normalize $::env(PICTURE_DEF)]
}
if { [info exists ::env(PICTURE_PNG)] } {
  set png_file [file normalize $::env(PICTURE_PNG)]
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# ------------------------------------------------------------------
# View
# ------------------------------------------------------------------

# Supply and signal wires would hide the placement, so they are left out.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}

set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800 }]
save_image -width $width {*}$options $png_file
