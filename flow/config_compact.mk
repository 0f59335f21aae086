# ------------------------------------------------------------------
# config_compact.mk : layout settings of the compact derivative
# ------------------------------------------------------------------

# The derivative keeps every setting of the 900 MHz layout and changes
# only those below.
COMPACT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(COMPACT_SCRIPTS)/config.mk
include $(COMPACT_SCRIPTS)/grade_compact.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core of 3017 sites by 464 rows (162.918 um by 125.280 um) for 60% at
# the start, 2.16 um inside the die on every side.
export DIE_AREA  = 0 0 167.238 129.600
export CORE_AREA = 2.16 2.16 165.078 127.440

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# Combinational cells whose worst path keeps 35 ps on extracted parasitics
# go to a slower flavor after detailed routing and again before fill. The
# grade's recovery before the tree is left out: here it saved no leakage
# that this one does not, and its hook grew the clock tree by a third.
export EFU_RECOVERY_ROUTED_SLACK = 35
export POST_DETAIL_ROUTE_TCL     = $(COMPACT_SCRIPTS)/vt_recovery_routed.tcl
export PRE_FILLCELL_TCL          = $(COMPACT_SCRIPTS)/vt_recovery_routed.tcl

# ------------------------------------------------------------------
# Stepping B
# ------------------------------------------------------------------

# Spares and source copies are chosen by the timing of their paths, from
# the four nearest candidates of each.
export ECO_SPARE_CANDIDATES = 4
