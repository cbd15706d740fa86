include = ["signoff/mll_flit.limits.toml", "signoff/mll_flit.common.toml"]
design = "signoff/designs/mll_flit.json"

# The layout stage whose DEF is judged names the variant: CI judges 4_place.
name = "mll_flit-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_flit/synth.v"
def = "build/mll_flit/$layout.def"
gds = "build/mll_flit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mll_flit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_flit/shift.sdc"]
