# power of the design with every lane on the deskew path, from the bench's
# skew_deskew run
# This file cannot include mll_top.toml, whose name it would override, so it
# repeats that file's modes and flit partition.
include = ["signoff/mll_top.limits.toml", "signoff/mll_top.bumps.toml", "signoff/mll_top.common.toml"]
design = "design.json"
name = "mll_top_deskew_power-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_top/synth.v"
def = "build/mll_top/$layout.def"
gds = "build/mll_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mll_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_top/shift.sdc"]

[[macro]]
name = "mll_flit"
lef = "build/mll_flit/mll_flit.lef"
gds = "build/mll_flit/final.gds"
report = "build/signoff/mll_flit-final/report.json"
lib = { slow = "build/mll_flit/mll_flit_ss.lib", typical = "build/mll_flit/mll_flit_tt.lib", fast = "build/mll_flit/mll_flit_ff.lib" }

[power]
workload = "test=skew_deskew"
# The slices select the deskew path 1,278 ns into the run, during the first
# training, so the regfiles' clocks run from the next edge on. The traffic at
# 48 cycles of skew ends at 8,858 ns; the run's later cases are at half width.
from_ns = 1300
to_ns = 8850
# Each partition counts at its own power on this run, which its report in the
# sign-off folder does not hold: the figures are those of the partitions'
# deskew configurations on their layouts of run mends-2, over the same window.
macro_mw = { mll_lane_pair = 18.61, mll_flit = 26.222 }
