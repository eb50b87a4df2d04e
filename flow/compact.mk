# Compact derivative: the base revision's flow in a smaller outline. Only what the outline changes is set
# here; every other setting is the base's.

# Outline from the same cell area at 62% utilization
export OUTLINE_UTILIZATION = 0.62

# Set B stands bank by bank under set A, with the pin edges facing the same channels. In the base's south row
# the channels lie 8 to 17 um east of the north row's, so the channel mouths of the two rows together left
# 76 um of M7 clear of straps and mouths for the 79 um of bands that the narrower core needs.
export MACRO_SET_B_UNDER_SET_A = 1

# Pins: the derivative's own, from its hand-off pin file (make compact-pins)
export PIN_PLACEMENT = $(PROJECT_DIR)/flow/compact_pins.csv

# The west edge between the macro rows is 56 um long, and the 67 symbol input pins would need 67 um at the
# base's 1 um spacing, so pins stand 0.8 um apart.
export PIN_MIN_DISTANCE = 0.8

include $(dir $(lastword $(MAKEFILE_LIST)))closure.mk
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
