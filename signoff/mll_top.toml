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

[[mode]]
name = "func"
sdc = ["constraints/mll_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_top/shift.sdc"]

# the base flit partition, signed off at its own level
[[macro]]
name = "mll_flit"
lef = "build/mll_flit/mll_flit.lef"
gds = "build/mll_flit/final.gds"
report = "build/signoff/mll_flit-final/report.json"
lib = { slow = "build/mll_flit/mll_flit_ss.lib", typical = "build/mll_flit/mll_flit_tt.lib", fast = "build/mll_flit/mll_flit_ff.lib" }


# DR-49: release 1.2's sequencer decided a training marker in IDLE and
# FAILED. Planted back, it must fail the bench's core_reset run, which holds
# the case.
[[fault]]
name = "release_1_2_sequencer"
patch = "tests/faults/release_1_2_sequencer.patch"
fails = "bench:run/test=core_reset"

# The lane set and half width taken in every cycle of SELECT, so also at a
# SELECT that fails with fewer than four shared lanes. lane_stuck ends with
# such trainings after a link at full width and reads STATUS.half_width.
[[fault]]
name = "lane_set_in_select"
patch = "tests/faults/lane_set_in_select.patch"
fails = "bench:run/test=lane_stuck"
