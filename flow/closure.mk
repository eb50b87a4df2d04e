# Closure settings of every layout, which config.mk includes: a repair margin, the leaf trim on the sign-off's
# extraction and a routed repair. The figures below are the compact derivative's, on which each setting was
# found. The base takes them as well: with one round of trim on the router's extraction its tree spread
# 36.8 ps at SS on the sign-off's extraction, and 16.7 ps with these.

# Setup is repaired 10 ps past zero after the clock tree and on global-route wires, because the base closed
# with a zero margin and lost up to 30 ps between those estimates and the extracted layout.
export CTS_SETUP_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# The derivative's routed clk tree spread 24.8 ps at SS, and the leaf trim stopped at once: the latest registers hang on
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

# The derivative's first routed layout had one net of the scan enable tree over the slew limit at sign-off (an INVx1 that
# power recovery left on ten inverters, 329 ps against 320 ps). The constraints hold scan_en constant, so no
# repair saw it. So slew is repaired once more on the extracted wires with the scan enable free, and only
# the changed cells are legalized.
export ROUTED_REPAIR = 1
