include = [
    "signoff/ittiri_cfr.limits.toml",
    "signoff/ittiri_cfr.supply.toml",
    "signoff/ittiri_cfr.common.toml",
]
design = "design.json"

[vars]
layout = "build/flow/orfs/results/asap7/ittiri_cfr/base/6_final"

[files]
synth = "build/flow/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
