# the bump plan's feed points are generated from the top's grid (make check-bumps)
include = ["signoff/mll_top.limits.toml", "signoff/mll_top.bumps.toml", "signoff/mll_top.common.toml"]
design = "design.json"

# The layout stage whose DEF is judged names the variant: CI judges 4_place.
name = "mll_top-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_top/synth.v"
def = "build/mll_top/$layout.def"
gds = "build/mll_top/final.gds"

