# ------------------------------------------------------------------
# pdn.tcl : rails, straps, top mesh and macro straps
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The block's supply pins are the M8 and M9 mesh. M7 carries no strap, so
# that it stays a signal layer. M6 and M8 both run east to west and never
# cross, so the M5 straps reach M8 through stacked vias instead.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V7 (45 nm) and of V8,
# so both connections get an explicit cut pitch. The stack from M5 to M8
# is cut to six rows, because its M6 and M7 landings would otherwise be
# as tall as the M8 strap, over the 0.64 um that M6 may be wide.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Table macros
# ------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. M5 straps
# cross each macro, starting 2 um in from either edge so that they stay
# clear of the M4 signal pins.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.0 -offset 2.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
