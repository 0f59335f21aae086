# ------------------------------------------------------------------
# grade_wide.mk : settings of the wide-table derivative
# ------------------------------------------------------------------

# The derivative has its own netlist, synthesized in its own build
# folder, so SYNTH_BUILD is left unset.

# Name of the derivative in the hand-off manifest
GRADE_TITLE = wide-table derivative

# Sections of the derivative in the list of spare cells
SPARES_SECTION   = 5 The wide-table derivative
SPARES_C_SECTION = 6 The wide-table derivative, stepping C

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Tables c0 to c5 and the two constant words are held in pairs by 256x128
# macros, and c6 keeps its 256x32. Read by the flow and by the floorplan
# check.
export MACRO_NAMES = fakeram_256x128 fakeram7_256x32

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# An 84 um macro is two thirds of the core height, so all five stand in
# one row and the array fills the band on the other side. The constant
# pair faces the west zone, the two coefficient pairs face each other
# across pin channels and c6 faces the second channel at the east end,
# level with the taller macros on the band's side. The row ends at the
# east core edge. The arrangement chosen at global route is the north row
# (floorplan description, section 12.3). The south row, plain or mirrored
# about the horizontal axis, stays selectable for the records of the
# arrangements that were judged against it, as do the west alignment and
# the rows flush with the core edge (EFU_ROW_ALIGN, EFU_ROW_LEVEL = edge).
# Read by the floorplan scripts and by the floorplan check.
EFU_ARRANGEMENT ?= north

ifeq ($(filter north south south-mirrored,$(EFU_ARRANGEMENT)),)
$(error EFU_ARRANGEMENT is '$(EFU_ARRANGEMENT)', not north, south or south-mirrored)
endif

EFU_MACRO_ROW          = {7 R0} {0 MY} {gap} {2 R0} {4 MY} {gap} {6 R0}
EFU_MIRRORED_MACRO_ROW = {7 MX} {0 R180} {gap} {2 MX} {4 R180} {gap} {6 MX}

export EFU_UTILIZATION_AIM = 0.600
export EFU_ROW_ALIGN       = north east south east
ifeq ($(EFU_ARRANGEMENT),north)
export EFU_NORTH_ROW       = $(EFU_MACRO_ROW)
export EFU_SOUTH_ROW       = none
else ifeq ($(EFU_ARRANGEMENT),south)
export EFU_NORTH_ROW       = none
export EFU_SOUTH_ROW       = $(EFU_MACRO_ROW)
else
export EFU_NORTH_ROW       = none
export EFU_SOUTH_ROW       = $(EFU_MIRRORED_MACRO_ROW)
endif

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Hold repair adds delay only at ends under the hold margin.
export HOLD_REPAIR_PADDING = 0

# Steppings B and C, metal-only changes of stepping A and of B
GRADE_STEPPINGS = A B C

# Hand-made mutants of stepping C. The one that spoils the block's table
# unit has its counterpart on the derivative's table unit in c/wide/.
MUTANTS_C = tests/mutants/c tests/mutants/c/wide
