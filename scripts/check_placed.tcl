# ------------------------------------------------------------------
# check_placed.tcl : legality, supplies and constraints after placement
# ------------------------------------------------------------------

# Usage: openroad -no_splash -exit scripts/check_placed.tcl
# CHECK_DEF names another layout than the flow's placed one. A check that
# cannot run counts as failed.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  $root/build/flow/results/asap7/efu/base
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set def      [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/3_place.def" }]

source $root/flow/zones.tcl

set passed 0
set failed 0

proc verdict { name ok detail } {
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc finish { } {
  puts "check_placed: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

if { ![file readable $def] } {
  verdict inputs 0 "$def is not a readable DEF"
  finish
}

# ------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [expr { [info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : {fakeram_256x64 fakeram7_256x32} }] {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] \
                        [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*] \
                        [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  read_liberty $library
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# As many as the macro rows list, inside the core, on the manufacturing
# grid, placed, with their pin edge vertical, and clear of every other
# macro.
set grid     [expr { round(0.001 * $dbu) }]
set macros   {}
set problems {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend problems "[$inst getName] not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "[$inst getName] outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "[$inst getName] off the grid"
  }
  if { [lsearch {R0 MY MX R180} [$inst getOrient]] < 0 } {
    lappend problems "[$inst getName] in [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr { $i + 1 }]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
set listed 0
foreach entry [concat $::north_row $::south_row] {
  if { [lindex $entry 0] != "gap" } {
    incr listed
  }
}
verdict macros [expr { [llength $macros] == $listed && [llength $problems] == 0 }] \
  "[llength $macros] macros; [join [lrange $problems 0 4] {; }]"

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set placement_ok [expr { ![catch { check_placement -verbose } message] }]
verdict placement $placement_ok [expr { $placement_ok ? "legal" : $message }]

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every cell and macro is on a supply net.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [lsearch {POWER GROUND} [$mterm getSigType]] >= 0 && [$iterm getNet] == "NULL" } {
      incr loose
    }
  }
}
verdict supply_pins [expr { $loose == 0 }] "$loose supply pins on no net"

foreach net {VDD VSS} {
  set ok [expr { ![catch { check_power_grid -net $net } message] }]
  verdict grid_$net $ok [expr { $ok ? "connected" : $message }]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# An endpoint without a constraint or a constraint that matches nothing
# fails here.
set sdc_errors [catch { read_sdc $root/constraints/efu_func.sdc } message]
verdict sdc_read [expr { !$sdc_errors }] [expr { $sdc_errors ? $message : "read" }]

set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
verdict unconstrained $clean "check_setup: unconstrained endpoints, unclocked registers, loops"

finish
