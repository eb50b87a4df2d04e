include = [
    "signoff/ittiri_cfr.limits.toml",
    "signoff/ittiri_cfr.supply.toml",
    "signoff/ittiri_cfr.common.toml",
]
name = "ittiri_cfr-eco"
design = "design.json"

[vars]
base = "build/flow/orfs/results/asap7/ittiri_cfr/base/6_final"
layout = "build/eco/orfs/results/asap7/ittiri_cfr/eco/6_final"

# The logic is the base revision's, so the synthesized netlist is too.
[files]
synth = "build/flow/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

# The sample interface gets 52% of the clk period outside the block, and shift mode is unchanged
[[mode]]
name = "func"
sdc = ["eco/sample_share.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Everything but the sample interface's pins stands as in the base revision's routed layout. The start
# is the routed database written as DEF, because the sign-off command reads an older database format.
[frozen]
start = "$base.def"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["smp_*"]
reason = "the specification moves the 34 sample interface pins from the east edge to the east half of the south edge"

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 1500
