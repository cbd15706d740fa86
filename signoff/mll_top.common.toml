# the top's macros, crossings and exceptions, shared by the base top's
# configuration and the extended-reach top's, which add their modes and flit
# partition
# SRAMs inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the lane-pair slice, signed off at its own level and placed by both tops
[[macro]]
name = "mll_lane_pair"
lef = "build/mll_lane_pair/mll_lane_pair.lef"
gds = "build/mll_lane_pair/final.gds"
report = "build/signoff/mll_lane_pair-final/report.json"
lib = { slow = "build/mll_lane_pair/mll_lane_pair_ss.lib", typical = "build/mll_lane_pair/mll_lane_pair_tt.lib", fast = "build/mll_lane_pair/mll_lane_pair_ff.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_preset_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_preset_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed and each reset pin drives its domain's resets directly; the tester holds it steady while shifting"

# apb_pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request_q", "u_apb_regs.status_request_q", "u_core_regs.config_acknowledge_q", "u_core_regs.status_acknowledge_q", "u_sequencer.give_up_q", "core_rst_q_n"]
reason = "request and acknowledge levels, the give-up level and the core reset state each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold_q"]
to = ["u_core_regs.config_q", "u_core_regs.retrain_q"]
reason = "the configuration copy, with the retrain request in its top bit, is held in the APB domain while its request crosses, and the core loads it on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_select_q"]
to = ["u_core_regs.status_data_q"]
reason = "the status register select is held in the APB domain while its request toggle crosses, and the core reads it on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.status_data_q"]
to = ["u_apb_regs.read_data_q"]
reason = "the status word is held in the core domain until the APB side takes it on the synchronized acknowledge edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains during placement; the RTL carries the partitions' chains through and ties the top's own scan_out bits low"

# APB data bits that no register field uses
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15, so the upper write data is never read"

[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field lies in these bits of any read word, so they always read 0"
