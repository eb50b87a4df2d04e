include = [
    "signoff/ittiri_cfr_compact.limits.toml",
    "signoff/ittiri_cfr_compact.supply.toml",
    "signoff/ittiri_cfr.common.toml",
]
name = "ittiri_cfr-compact"
design = "design_compact.json"

# The compact derivative: revision 2 from the RTL through the whole flow in its own outline
[vars]
layout = "build/compact/orfs/results/asap7/ittiri_cfr/compact/6_final"

[files]
synth = "build/compact/synth/ittiri_cfr.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
