# Fast speed grade: revision 2 at 833.3 ps in the base's outline, with the base's pins, M7 bands and feed
# points. Only what the period changes is set here; every other setting is the base's.

export CLK_PERIOD_PS = 833.3

# Pins: the base's, shape for shape, from its hand-off pin file, so that the top takes either grade. The
# I/O placer put 124 of the 233 pins (the AHB-Lite and sample interfaces) up to 9 um from the base's places,
# since it places them by the netlist.
export PIN_PLACEMENT = $(PROJECT_DIR)/flow/base_pins.csv

# Synthesis maps to LVT alone, flip-flops included, and timing repair adds SLVT on the paths that still
# miss. The base's RVT flip-flops and logic give about 20% of the 110 ps that the period loses.
export SYNTH_VT = LVT

# Setup is repaired 10 ps past zero after the clock tree and on global-route wires, because the base
# closed with a zero margin and lost up to 30 ps between those estimates and the extracted layout.
export CTS_SETUP_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# The repairs after the tree and on global-route wires left 30.0% of the cells SLVT against the 28% bar.
# After the global-route repair, SLVT cells whose paths keep 25 ps are swapped back to LVT until 26% are
# left: on the first layout that took 3,170 cells in 27 s and left the worst slack at global route as it was.
export VT_SLVT_SHARE = 26

# Leaf trim and routed repair as on the compact derivative: the trim reads the sign-off's extraction in up to
# three rounds, may use BUFx16f and BUFx24 and pass a step to a leaf's feeding buffer, and slew is repaired once
# more on the extracted wires with only the changed cells legalized.
export CLOCK_TRIM_PARENTS = 1
export CLOCK_TRIM_BUFFERS = $(CLOCK_BUFFERS) BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CLOCK_TRIM_STEPS = 24
export CLOCK_TRIM_EXTRACTOR = $(shell command -v openroad)
export CLOCK_TRIM_ROUNDS = 3
export CLOCK_TRIM_TARGET = 18
export ROUTED_REPAIR = 1

# Hold is read at SS, TT and FF on the sign-off's extraction after the last trim, and repaired 10 ps past zero
# where a corner reads less, as after the tree. On the compact derivative the trim took the worst hold at FF
# from +9.6 to +6.8 ps (release 1.4), and no repair followed it.
export ROUTED_HOLD_MARGIN = 10

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
