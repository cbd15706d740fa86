include = "signoff/mll_lane_pair.limits.toml"
design = "signoff/designs/mll_lane_pair.json"

# The layout stage whose DEF is judged names the variant: CI judges 4_place.
name = "mll_lane_pair-$layout"

[vars]
layout = "final"

[files]
synth = "build/mll_lane_pair/synth.v"
def = "build/mll_lane_pair/$layout.def"
gds = "build/mll_lane_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mll_lane_pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mll_lane_pair/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the other partition's memory, for the top's bench that tests this partition where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# port budgets of the slice, derived in the partition budget document
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.54, 0.58]
output_ns = [0.0, 0.815]
against = "pin"

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.01, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.01, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "lane_base*"
modes = ["func"]
input_ns = [0.01, 0.40]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.085, 0.40]

# the top's registers drive these in scan shift too
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.01, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.01, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_base*"
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.085, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.013, 0.40]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.013, 4.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains during placement; the RTL leaves scan_in unread and ties scan_out low"

# marker bits 42:40 carry each lane's own number from lane_base, so the slice never
# reads the sequencer's copy of those three bits
[[allow]]
what = "unread_input"
names = ["seq_tx_info[0]", "seq_tx_info[1]", "seq_tx_info[2]"]
reason = "marker bits 42:40 are each lane's own number, taken from lane_base in place of these bits"
