include = [
    "signoff/ittiri_cfr_fast.limits.toml",
    "signoff/ittiri_cfr.supply.toml",
    "signoff/ittiri_cfr.common.toml",
]
name = "ittiri_cfr-fast"
design = "design_fast.json"

# The fast speed grade: revision 2 at 833.3 ps in the base's outline, feed points and pins
[vars]
layout = "build/fast/orfs/results/asap7/ittiri_cfr/fast/6_final"

[files]
synth = "build/fast/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
