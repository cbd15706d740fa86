# the extended-reach top: the base top's logic, outline, pins and bump feed
# points around the 128-flit flit partition and the base's released slice
include = ["signoff/mll_top_rt.limits.toml", "signoff/mll_top.bumps.toml", "signoff/mll_top.common.toml"]
design = "signoff/designs/mll_top_rt.json"

# The layout stage whose DEF is judged names the variant: CI judges 4_place.
name = "mll_top_rt-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_top_rt/synth.v"
def = "build/mll_top_rt/$layout.def"
gds = "build/mll_top_rt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mll_top_rt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_top_rt/shift.sdc"]

# the extended-reach flit partition, signed off at its own level
[[macro]]
name = "mll_flit_rt"
lef = "build/mll_flit_rt/mll_flit_rt.lef"
gds = "build/mll_flit_rt/final.gds"
report = "build/signoff/mll_flit_rt-final/report.json"
lib = { slow = "build/mll_flit_rt/mll_flit_rt_ss.lib", typical = "build/mll_flit_rt/mll_flit_rt_tt.lib", fast = "build/mll_flit_rt/mll_flit_rt_ff.lib" }
