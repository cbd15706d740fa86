# power of the design with every lane on the deskew path, from the bench's
# skew_deskew run
# The partitions count at their own sign-off reports, which hold the workload's
# figures; the design's figure adds the top's own cells to the partitions'
# runs of mll_lane_pair_deskew_power and mll_flit_deskew_power.
include = ["signoff/mll_top.limits.toml", "signoff/mll_top.bumps.toml", "signoff/mll_top.common.toml"]
design = "design.json"
name = "mll_top_deskew_power-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_top/synth.v"
def = "build/mll_top/$layout.def"
gds = "build/mll_top/final.gds"

[power]
workload = "test=skew_deskew"
