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
