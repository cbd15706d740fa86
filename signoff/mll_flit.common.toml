# the flit partition's memories, port budgets and scan, shared by the base
# partition's configuration and the extended-reach partition's
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the other partition's memory, for the top's bench that tests this partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# port budgets of the flit partition, derived in the partition budget document
[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.012, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.012, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.12, 0.40]

# the top's registers drive these in scan shift too
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.012, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.012, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.12, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.067, 0.40]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.067, 4.0]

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
