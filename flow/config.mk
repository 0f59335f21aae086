# ------------------------------------------------------------------
# config.mk : layout settings of the efu block
# ------------------------------------------------------------------

export DESIGN_NAME = efu
export PLATFORM    = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SDC_FILE ?= $(abspath $(FLOW_SCRIPTS)/../constraints/efu_func.sdc)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The netlist may use every threshold flavor. LVT comes first, so the
# flow's own flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core of 3304 sites by 508 rows (178.42 um by 137.16 um), 2.16 um inside
# the die on every side.
export DIE_AREA  ?= 0 0 182.736 141.480
export CORE_AREA ?= 2.16 2.16 180.576 139.320

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The flow unsets SDC_FILE before the tree, so the repair hook finds the
# functional SDC under a name of its own.
export EFU_SDC_FILE := $(abspath $(FLOW_SCRIPTS)/../constraints/efu_func.sdc)

# The tree is built of LVT buffers alone, so that no leaf is inverted and
# a macro can be clocked beside any leaf. CTS_SKEW_ARGS, from the make
# include of the router, bounds skew to the 30 ps that port registers may
# stray from the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L $(CTS_SKEW_ARGS)
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl

# Port budgets follow the built tree, so repair waits for the hook, where
# the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The platform's LEF has no antenna rules, so this repair finds nothing
# on ASAP7 and stays for a change of kit.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------
# Fill, final report and GDS
# ------------------------------------------------------------------

# The platform has no metal fill rules, so rows are filled with filler
# and decap cells alone.
export USE_FILL              = 0
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# The table macros have no layout and stay black boxes in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
