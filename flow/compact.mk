# Compact derivative: the base revision's flow in a smaller outline. Only what the outline changes is set
# here; every other setting is the base's.

# Outline from the same cell area at 62% utilization
export OUTLINE_UTILIZATION = 0.62

# Set B stands bank by bank under set A, with the pin edges facing the same channels. In the base's south row
# the channels lie 8 to 17 um east of the north row's, so the channel mouths of the two rows together left
# 76 um of M7 clear of straps and mouths for the 79 um of bands that the narrower core needs.
export MACRO_SET_B_UNDER_SET_A = 1

# The west edge between the macro rows is 56 um long, and the 67 symbol input pins would need 67 um at the
# base's 1 um spacing, so pins stand 0.8 um apart.
export PIN_MIN_DISTANCE = 0.8

# Setup is repaired 10 ps past zero after the clock tree and on global-route wires, because the base closed
# with a zero margin and lost up to 30 ps between those estimates and the extracted layout.
export CTS_SETUP_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# The routed clk tree spread 24.8 ps at SS, and the leaf trim stopped at once: the latest registers hang on
# leaves one level deeper than the rest, whose drivers and their feeding buffers are already the largest
# buffer of the tree's list. So the trim may also give a BUFx16f, and a leaf that cannot be trimmed passes
# its step on to the buffer that feeds it.
export CLOCK_TRIM_PARENTS = 1
export CLOCK_TRIM_BUFFERS = $(CLOCK_BUFFERS) BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R

export CLOCK_TRIM_STEPS = 24

# On the sign-off extraction the trimmed layout spread 23.2 ps, where the router's extraction read 19.3 ps
# before the resized buffers were routed and 21.1 ps after: the write delay line leaves read up to 3.7 ps
# later there. So the trim reads the sign-off's extractor, and runs up to three rounds, each on the layout
# routed after the last, until the spread is within 18 ps. On that extraction the trim stopped at 20.1 ps
# with the check gate's leaves earliest and their common driver a BUFx24, outside the trim's list, so
# BUFx24 joins the list.
export CLOCK_TRIM_EXTRACTOR = $(shell command -v openroad)
export CLOCK_TRIM_ROUNDS = 3
export CLOCK_TRIM_TARGET = 18

# The first routed layout had one net of the scan enable tree over the slew limit at sign-off (an INVx1 that
# power recovery left on ten inverters, 329 ps against 320 ps). The constraints hold scan_en constant, so no
# repair saw it. So slew is repaired once more on the extracted wires with the scan enable free, and only
# the changed cells are legalized.
export ROUTED_REPAIR = 1

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
