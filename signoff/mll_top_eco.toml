# Release 1.3: the ECO of DR-49 on release 1.2's top (make gds-eco). Its RTL
# and bench are the tree's with the patches of eco/dr49 applied to a copy.
include = ["signoff/mll_top.limits.toml", "signoff/mll_top.bumps.toml", "signoff/mll_top.common.toml"]
design = "build/eco/src/design.json"
name = "mll_top-eco"

[files]
synth = "build/mll_top_eco/synth.v"
def = "build/mll_top_eco/final.def"
gds = "build/mll_top_eco/final.gds"

# The same cells in the same places as release 1.2's top, fill included, and
# the same pins and outline. The patch's routes touched M1 to M3, V1 and V2
# alone (make gds-eco writes build/mll_top_eco/layers.txt), and every mask
# above them is held.
[frozen]
start = "build/base/mll_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "DR-49: no training marker in IDLE or FAILED, on four spares of group 11"

# a metal-only change adds, removes, resizes and moves nothing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# DR-49's bench case must fail on release 1.2's sequencer: the fix is taken
# back out of the copy, and core_reset, which drives the case, must fail.
[[fault]]
name = "release_1_2_sequencer"
build = "patch -R -p1 -s -d build/eco/src < eco/dr49/mll_sequencer.patch"
fails = "bench:run/test=core_reset"
