# clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, every corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board side of every port
set_load 5.0 [all_outputs]

# timing views are written with SDC_NO_DRIVERS set, because the driving cell
# would otherwise be counted into every arc of the view
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# deskew regfiles have a typical view only
set regfile [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $regfile
set_timing_derate -late -cell_delay 1.10 $regfile
# checks grow at both ends, because a shorter hold time would help
set_timing_derate -early -cell_check 1.10 $regfile
set_timing_derate -late -cell_check 1.10 $regfile

# port budgets as derived in Partition port budgets

# PHY lanes, against the clock at the slice pin
set_input_delay -clock core_clk -max 580 [get_ports {phy_rx_data[*] phy_rx_lane_ok[*]}]
set_input_delay -clock core_clk -min 540 [get_ports {phy_rx_data[*] phy_rx_lane_ok[*]}]
set_output_delay -clock core_clk -max 815 [get_ports {phy_tx_data[*] phy_lane_enable[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {phy_tx_data[*] phy_lane_enable[*]}]

# crossbar and sequencer, against the slice's mean register clock
set core [at_mean_arrival core_clk]
set from_top [get_ports -filter "direction == input" {xbar_* seq_*}]
set to_top [get_ports -filter "direction == output" {xbar_* seq_*}]
set_input_delay {*}$core -max 400 $from_top
set_input_delay {*}$core -min 10 $from_top
set_output_delay {*}$core -max 400 $to_top
set_output_delay {*}$core -min 0 $to_top

# reset and lane number from top registers
set_input_delay {*}$core -max 400 [get_ports {core_rst_n lane_base[*]}]
set_input_delay {*}$core -min 85 [get_ports core_rst_n]
set_input_delay {*}$core -min 10 [get_ports {lane_base[*]}]

# test
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -min 13 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
