# ------------------------------------------------------------------
# check_targets.tcl : SLVT share and core aspect ratio
# ------------------------------------------------------------------

# Usage: openroad -no_splash -exit scripts/check_targets.tcl
# CHECK_DEF names another layout than the flow's placed one. A check that
# cannot run counts as failed.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  $root/build/flow/results/asap7/efu/base
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set def      [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/3_place.def" }]

set slvt_share_max 0.25
set aspect_target  1.3
set aspect_band    0.05

set passed 0
set failed 0

proc verdict { name ok detail } {
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-14s %s" $name $detail]
  }
}

proc finish { } {
  puts "check_targets: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

if { ![file readable $def] } {
  verdict inputs 0 "$def is not a readable DEF"
  verdict slvt_share 0 "not measured"
  verdict aspect_ratio 0 "not measured"
  finish
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [expr { [info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : {fakeram_256x64 fakeram7_256x32} }] {
  read_lef $platform/lef/$macro.lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

# The limit is a share of the placed standard cells. Taps, end caps, fill
# and decap cells are left out, by class and by name, and spares and tie
# cells are counted. The count share is judged, and the area share is
# printed beside it.
proc is_physical { master } {
  return [expr { [$master isEndCap] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" \
                 || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

set cells      0
set slvt_cells 0
set physical   0
set spares     0
set ties       0
set area       0.0
set slvt_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match PAD* [$master getType]] } {
    continue
  }
  if { [is_physical $master] } {
    incr physical
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } elseif { [string match TIE* [$master getName]] } {
    incr ties
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_cells
    set slvt_area [expr { $slvt_area + $cell_area }]
  }
}

if { $cells == 0 } {
  verdict slvt_share 0 "no placed standard cells in $def"
} else {
  set share [expr { double($slvt_cells) / $cells }]
  verdict slvt_share [expr { $share <= $slvt_share_max }] \
    [format "count %.2f%% (%d of %d standard cells SLVT, limit %.0f%%), area %.2f%% (%.1f of %.1f um2)" \
       [expr { 100 * $share }] $slvt_cells $cells [expr { 100 * $slvt_share_max }] \
       [expr { 100 * $slvt_area / $area }] $slvt_area $area]
  puts [format "      %-14s %d counted, spares (%d) and other tie cells (%d) among them, %d taps, end caps, fill and decap cells left out" \
          cells $cells $spares $ties $physical]
}

# ------------------------------------------------------------------
# Aspect ratio
# ------------------------------------------------------------------

set core   [$block getCoreArea]
set width  [expr { double([$core dx]) / $dbu }]
set height [expr { double([$core dy]) / $dbu }]
if { $height <= 0 } {
  verdict aspect_ratio 0 "core area is empty"
} else {
  set ratio [expr { $width / $height }]
  verdict aspect_ratio [expr { abs($ratio / $aspect_target - 1) <= $aspect_band }] \
    [format "core %.3f by %.3f um, %.3f:1 (target %.1f:1 within %.0f%%)" \
       $width $height $ratio $aspect_target [expr { 100 * $aspect_band }]]
}

finish
