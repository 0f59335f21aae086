# ------------------------------------------------------------------
# efu_common.sdc : boundary conditions, derates and domain crossings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The table macros have a typical view only, so their delays carry twice
# the derate of the standard cells. Every fakeram master that the layout
# reads is taken, so the wide-table derivative's 256x128 is as well.
set typical_only [get_lib_cells {*/fakeram*}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------

# The register port crosses by a four-phase handshake. Request and
# acknowledge pass two-stage synchronizers, and address, data and read
# data are held by the handshake. Each crossing is bounded to one period
# of the faster clock of the mode (crossing_bound), so a held word settles
# before the synchronized request or acknowledge that qualifies it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists between them.
# The synchronizers and the handshake stand in for it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
