# ------------------------------------------------------------------
# grade_1ghz.mk : settings of the 1.0 GHz grade
# ------------------------------------------------------------------

# Core clock period in ps, read by the functional SDC
export EFU_CLK_PERIOD = 1000

# Name of the grade in the hand-off manifest
GRADE_TITLE = 1.0 GHz grade

# Hold repair adds delay only at ends under the hold margin. Padding the
# ends that already met it cost the grade about 380 hold buffers.
export HOLD_REPAIR_PADDING = 0

# Section of the grade in the list of spare cells
SPARES_SECTION = 2 The 1.0 GHz grade
