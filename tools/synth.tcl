# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of efu to ASAP7 gates
# ------------------------------------------------------------------

# Settings come from tools.mk through the environment.
set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set sources   $env(SYNTH_SOURCES)
set includes  $env(SYNTH_INCLUDES)
set func_sdc  $env(SYNTH_SDC)
set platform  $env(FLOW_HOME)/platforms/asap7

file mkdir $out

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first library read sets the units (ps, fF). Flops come from the
# LVT library alone, so the scan swap and the clock tree stay in LVT.
# SLVT is not read.
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# table macros of the design description
foreach macro $env(SYNTH_MACROS) {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# The platform bars the fractional drive strengths, scan flops and clock
# gates. DFFHQx4 is barred too because it has no scan twin for the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 4

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree adds nothing to a port path. Without this the estimate takes
# the depth of the tree off every output and adds it to every input.
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set options [list -top $top]
foreach folder $includes { lappend options -include $folder }
if {[info exists env(SYNTH_LIBRARY_DIR)]} {
    foreach folder $env(SYNTH_LIBRARY_DIR) { lappend options -library_dir $folder }
}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach setting $env(SYNTH_PARAMETERS) { lappend options -parameter $setting }
}
read_rtl {*}$options $sources

# Registers keep their source names and polarity, and equal registers
# (the replicated one-hot selects) are not joined, so that equivalence
# and the RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay as modules so that cells can be counted per unit. Logic
# is still optimized across their borders.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $func_sdc

# The threshold tie cells are reconnected by the metal-only stepping, so
# they and their nets must reach layout as instantiated.
set threshold_cells [get_cells u_oor_threshold/*]
if {[llength $threshold_cells] != 11} {
    error "expected 11 threshold tie cells, found [llength $threshold_cells]"
}
set_dont_touch $threshold_cells
set_dont_touch [get_nets oor_threshold*]

# The scan bypass of each reset synchronizer stays on its own cells, so
# that case analysis on scan_mode cuts the raw reset pin off the logic.
set bypass_cells [get_cells {u_core_reset_sync/u_* u_reg_reset_sync/u_*}]
if {[llength $bypass_cells] != 6} {
    error "expected 6 reset bypass cells, found [llength $bypass_cells]"
}
set_dont_touch $bypass_cells

# A clock gate whose enable is constant would otherwise be dropped.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates

# ------------------------------------------------------------------
# Constraints for the flow
# ------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The flow reads its own copy, so the common part is written inline and
# its banner dropped.
set text   [read_text $func_sdc]
set common [read_text [file join [file dirname $func_sdc] efu_common.sdc]]
regsub {^(#[^\n]*\n)+\n} $common {} common
set line {source [file join [file dirname [info script]] efu_common.sdc]}
if {[string first $line $text] < 0} {
    error "$func_sdc no longer sources efu_common.sdc as expected"
}
set flow_sdc [open $out/$top.sdc w]
puts -nonewline $flow_sdc [string map [list $line $common] $text]
close $flow_sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort high -stages $out/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage             > $out/cell_usage.txt

# Cells by kind, threshold voltage, unit and array member
set cells      [get_cells *]
set total_area 0.0
set flops      0
set gates      0
set buffers    0
array set group_cells {}
array set group_area  {}
foreach cell $cells {
    set area [get_property $cell area]
    set total_area [expr {$total_area + $area}]
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $ref]} { incr flops }
    if {[regexp {^ICG} $ref]} { incr gates }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
    set groups {}
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} { lappend groups vt_$vt }
    set path [split [get_full_name $cell] /]
    if {[llength $path] > 1} { lappend groups [lindex $path 0] }
    if {[lindex $path 0] eq "u_array" && [llength $path] > 2} { lappend groups [join [lrange $path 0 1] /] }
    foreach group $groups {
        if {![info exists group_cells($group)]} {
            set group_cells($group) 0
            set group_area($group)  0.0
        }
        incr group_cells($group)
        set group_area($group) [expr {$group_area($group) + $area}]
    }
}

set counts [open $out/counts.txt w]
puts $counts [format "%-26s %8s %12s" item cells area_um2]
puts $counts [format "%-26s %8d %12.1f" total [llength $cells] $total_area]
puts $counts [format "%-26s %8d" flip_flops $flops]
puts $counts [format "%-26s %8d" clock_gates $gates]
puts $counts [format "%-26s %8d" macros [llength [get_cells -filter "is_macro == 1" *]]]
puts $counts [format "%-26s %8d" buffers_inverters $buffers]
foreach group [lsort [array names group_cells]] {
    puts $counts [format "%-26s %8d %12.1f" $group $group_cells($group) $group_area($group)]
}
close $counts
