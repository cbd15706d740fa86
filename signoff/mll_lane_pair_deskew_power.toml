# the slice's power and static drop with its lanes on the deskew path, the
# regfiles' clocks running, from the bench's skew_deskew run
# This file takes the slice's name with its configuration, so every run of it
# needs an --out of its own: the default folder is the slice's sign-off.
include = "signoff/mll_lane_pair.toml"

[power]
workload = "test=skew_deskew"
# The slices select the deskew path 1,278 ns into the run, during the first
# training, so the regfiles' clocks run from the next edge on. The traffic at
# 48 cycles of skew ends at 8,858 ns; the run's later cases are at half width.
from_ns = 1300
to_ns = 8850
