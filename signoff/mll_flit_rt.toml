# the extended-reach flit partition: the base's flit units at a replay depth of 128
include = ["signoff/mll_flit_rt.limits.toml", "signoff/mll_flit.common.toml"]
design = "signoff/designs/mll_flit_rt.json"

# The layout stage whose DEF is judged names the variant: CI judges 4_place.
name = "mll_flit_rt-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_flit_rt/synth.v"
def = "build/mll_flit_rt/$layout.def"
gds = "build/mll_flit_rt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mll_flit_rt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_flit_rt/shift.sdc"]
