# ------------------------------------------------------------------
# grade_compact.mk : settings of the compact derivative
# ------------------------------------------------------------------

# The derivative is laid out from the block's own synthesized netlist,
# so its synthesis is the block's, in the block's build folder.
SYNTH_BUILD = build

# Name of the derivative in the hand-off manifest
GRADE_TITLE = compact derivative

# Sections of the derivative in the list of spare cells
SPARES_SECTION   = 3 The compact derivative
SPARES_C_SECTION = 4 The compact derivative, stepping C

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Read by the floorplan scripts and by the floorplan check. The constant
# tables face the west zone, c0 to c3 pair in the north row, and c4, c5
# and c6 in the south row, whose east end is left to the array.
export EFU_UTILIZATION_AIM = 0.600
export EFU_NORTH_ROW       = {7 R0} {0 MY} {gap} {1 R0} {2 MY} {gap} {3 R0}
export EFU_SOUTH_ROW       = {8 R0} {4 MY} {gap} {5 R0} {6 MY}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Hold repair adds delay only at ends under the hold margin.
export HOLD_REPAIR_PADDING = 0

# Stepping C, a metal-only change of stepping B
GRADE_STEPPINGS = A B C

# Hand-made mutants of stepping C
MUTANTS_C = tests/mutants/c
