# Paonia-MLL extended-reach top: the base top's logic and outline around the 128-flit flit partition
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core at 1 GHz in the functional mode; APB and scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_pclk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PHY lanes, south edge: referenced to core_clk at the top-level pin
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.65, 0.65]
output_ns = [0.65, 0.65]
against = "pin"

# memory controller, north edge
[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB, west edge
[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift, and drivers and loads everywhere
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_full_tx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_full_rx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_half_tx_flits_per_kcycle"
min = 500

[[goal]]
figure = "bench_half_rx_flits_per_kcycle"
min = 500

# full rate through a retimer: every lane on the deskew path, a loop of 128 cycles
[[goal]]
figure = "bench_retimer_tx_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_retimer_rx_flits_per_kcycle"
min = 1000

# latency on the bypass path
[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

[[goal]]
figure = "bench_tx_latency_cycles"
max = 7

# the base top's outline, so that either top fits the same slot of the chip
[[goal]]
figure = "die_area_um2"
max = 67000

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.8
max = 3.2
