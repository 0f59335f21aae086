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
