# Compact derivative: the base revision's flow in a smaller outline. Only what the outline changes is set
# here; every other setting is the base's.

# Outline from the same cell area at 62% utilization
export OUTLINE_UTILIZATION = 0.62

# Set B stands bank by bank under set A, with the pin edges facing the same channels. In the base's south row
# the channels lie 8 to 17 um east of the north row's, so the channel mouths of the two rows together left
# 76 um of M7 clear of straps and mouths for the 79 um of bands that the narrower core needs.
export MACRO_SET_B_UNDER_SET_A = 1

# Synthesis for area at high effort. At the default effort and goal the revision 2 RTL with the map check's
# field passes came out 160 um2 of cells larger than at release 1.5, by the draw of the cells, and the routed
# layout 200 um2 over the derivative's 10,900 um2. High effort alone took 162 um2 off the netlist and left the
# layout 80 um2 over; for area it takes 360 um2 off and still meets the clock by the synthesis estimate.
export SYNTH_EFFORT = high
export SYNTH_GOAL = area

# Clock gates are cloned at 120 um, as on the fast grade: with one gate each, the tree of the netlist built
# for area spread 34.9 ps at SS, and 24.9 ps after two rounds of trim.
export CLOCK_GATE_SPAN = 120

# Pins: the derivative's own, from its hand-off pin file (make compact-pins)
export PIN_PLACEMENT = $(PROJECT_DIR)/flow/compact_pins.csv

# The west edge between the macro rows is 56 um long, and the 67 symbol input pins would need 67 um at the
# base's 1 um spacing, so pins stand 0.8 um apart.
export PIN_MIN_DISTANCE = 0.8

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
