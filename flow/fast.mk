# Fast speed grade: revision 2 at 833.3 ps in the base's outline, with the base's pins, M7 bands and feed
# points. Only what the period changes is set here; every other setting is the base's.

export CLK_PERIOD_PS = 833.3

# Pins: the base's, shape for shape, from its hand-off pin file, so that the top takes either grade
export PIN_PLACEMENT = $(PROJECT_DIR)/flow/base_pins.csv

# Synthesis at 833.3 ps builds the multiply, twiddle and clipper logic for the period, mapped to LVT alone,
# flip-flops included, so that every path is a little shorter and repair needs fewer SLVT swaps.
export SYNTH_VT = LVT

# The repairs after the tree and on global-route wires left 30.0% of the cells SLVT against the 28% bar.
# After the global-route repair, SLVT cells whose paths keep 25 ps are swapped back to LVT until 26% are
# left: on the first layout's global-route database that took 3,170 cells in 27 s and left the worst slack
# there as it was.
export VT_SLVT_SHARE = 26

# Hold is read at SS, TT and FF on the sign-off's extraction after the last trim, and repaired 10 ps past zero
# where a corner reads less, as after the tree. On the compact derivative the trim took the worst hold at FF
# from +9.6 to +6.8 ps (release 1.4), and no repair followed it.
export ROUTED_HOLD_MARGIN = 10

# Clock gates are cloned at 120 um. With one gate each, the clipper's 1,098 registers over 155 um of the core's
# height came 10 to 14 ps after the mean at FF, behind the engine's over 217 um, and the leaf trim stopped at
# a 20.5 ps spread; with the clipper's gate in two and the engine's in three, the routed tree spread 17.9 ps
# at SS before the trim and 14.2 ps at FF after it.
export CLOCK_GATE_SPAN = 120

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
