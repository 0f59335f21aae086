# ------------------------------------------------------------------
# config_1ghz.mk : layout settings of the 1.0 GHz grade
# ------------------------------------------------------------------

# The grade keeps every setting of the 900 MHz layout, outline and pins
# included, and changes only those below.
GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(GRADE_SCRIPTS)/config.mk
include $(GRADE_SCRIPTS)/grade_1ghz.mk

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Repair works the reduction's cones to 30 ps beyond the period, since
# the router's estimate has read up to 13 ps from sign-off's.
export SETUP_SLACK_MARGIN = 30

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# Cells whose worst path keeps 45 ps go to a slower flavor before the
# tree, 15 ps above the repair's margin.
export EFU_RECOVERY_SLACK = 45
export PRE_CTS_TCL        = $(GRADE_SCRIPTS)/clock_tree_1ghz.tcl

# Combinational cells go up again on the routed block, from extracted
# parasitics, where their worst path keeps 35 ps: once after detailed
# routing, so that the ECO's hold repair sees the slower paths, and once
# before fill, after the ECO's own changes.
export EFU_RECOVERY_ROUTED_SLACK = 35
export POST_DETAIL_ROUTE_TCL     = $(GRADE_SCRIPTS)/vt_recovery_routed.tcl
export PRE_FILLCELL_TCL          = $(GRADE_SCRIPTS)/vt_recovery_routed.tcl

# ------------------------------------------------------------------
# Stepping B
# ------------------------------------------------------------------

# The sticky bit's set term loads the result registers, whose port paths
# keep about 40 ps at SS. The four spares nearest to each place of the
# bit, and to each cell that it joins, are tried by the timing of its
# paths, and so are the four nearest copies of each source.
export ECO_SPARE_CANDIDATES = 4
