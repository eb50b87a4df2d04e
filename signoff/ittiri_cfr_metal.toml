include = [
    "signoff/ittiri_cfr.limits.toml",
    "signoff/ittiri_cfr.supply.toml",
    "signoff/ittiri_cfr.common.toml",
]
name = "ittiri_cfr-metal"
design = "design_metal.json"

[vars]
base = "build/flow/orfs/results/asap7/ittiri_cfr/base/6_final"
layout = "build/metal/orfs/results/asap7/ittiri_cfr/metal/6_final"

# The metal revision's RTL, synthesized on its own, is the reference of the equivalence checks.
[files]
synth = "build/metal/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every cell, pin and clock cell of the base revision stands where it was, and M5 to M7 and V4 to V6 are
# the base revision's masks. The start is the base's routed database written as DEF.
[frozen]
start = "$base.def"
keep = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "the metal revision adds STATUS.CLIPPED and the new ID on spare cells, in M1 to M4 and V1 to V3 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
