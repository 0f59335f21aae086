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

# The functional repair of the reset cut to op_ready, 280 ps here, speeds
# up the reset net that the shift repair had slowed for removal at the
# core reset synchronizer, so a removal repair by flavor follows it.
export ECO_REMOVAL = 1

# Section of the grade in the list of spare cells
SPARES_SECTION = 2 The 1.0 GHz grade
