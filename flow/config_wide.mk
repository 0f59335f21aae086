# ------------------------------------------------------------------
# config_wide.mk : layout settings of the wide-table derivative
# ------------------------------------------------------------------

# The derivative keeps every setting of the 900 MHz layout and changes
# only those below.
WIDE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(WIDE_SCRIPTS)/config.mk
include $(WIDE_SCRIPTS)/grade_wide.mk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The compact derivative's outline: a core of 3017 sites by 464 rows
# (162.918 um by 125.280 um), 2.16 um inside the die on every side.
export DIE_AREA  = 0 0 167.238 129.600
export CORE_AREA = 2.16 2.16 165.078 127.440

# The register port and scan pins keep the spans of the compact
# derivative, whose west zone is 51.3 um wide, so that the two abstracts
# are the same. The west zone here keeps its planned 56 um.
export EFU_PIN_SPAN = 51.3

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# Synthesis maps every register to LVT, and the routed recovery keeps
# registers as they are. This netlist meets its clock under the floorplan
# repair's wire load, so that repair never runs, and 5,785 registers
# stayed LVT, a third of the standard cells' leakage at SS. Registers
# whose worst placed path keeps 45 ps go to RVT after global placement,
# ahead of the tree and the hold repair. Of the registers with 45 ps at
# that point, 10 ended under 35 ps on the routed block (runs/wide-03.rst).
export EFU_REGISTER_RECOVERY_SLACK = 45

# Of the 1.0 GHz grade's steps the derivative keeps the two that the
# compact derivative keeps: the hold repair under the margin
# (grade_wide.mk) and this recovery on the routed block. On this layout
# the recovery cuts the standard cells' leakage by a fifth at 0.2 ps of
# setup, and the padded repair would need 1,059 hold buffers against
# 327 (runs/wide-01.rst, section 3). Combinational cells whose worst
# path keeps 35 ps on extracted parasitics go to a slower flavor after
# detailed routing and again before fill.
export EFU_RECOVERY_ROUTED_SLACK     = 35

# A round of the recovery undoes every swap on a path that fell under its
# bound, which left 1,642 SLVT cells with 35 to 160 ps of routed slack.
# On the routed block the cells left are then tried one at a time. The
# register recovery after placement keeps to its rounds: tried one at a
# time on placed slack, 83 more registers went up and the setup slack
# after the tree's repair fell from 33.0 to 21.3 ps (runs/wide-03.rst).
export EFU_RECOVERY_ROUTED_ONE_BY_ONE = 1
export POST_DETAIL_ROUTE_TCL          = $(WIDE_SCRIPTS)/vt_recovery_routed.tcl
export PRE_FILLCELL_TCL               = $(WIDE_SCRIPTS)/vt_recovery_routed.tcl

# ------------------------------------------------------------------
# Plans of steppings B and C
# ------------------------------------------------------------------

# Spares and source copies are chosen by the timing of their paths, from
# the four nearest candidates of each, as in the compact derivative.
export ECO_SPARE_CANDIDATES = 4
