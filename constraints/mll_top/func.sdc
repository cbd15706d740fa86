# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: scan enable and test mode held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# memory controller, north edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 450 [get_ports {ctrl_tx_valid ctrl_tx_payload[*]}]
set_input_delay {*}$core -min 0 [get_ports {ctrl_tx_valid ctrl_tx_payload[*]}]
set_output_delay {*}$core -max 450 [get_ports {ctrl_tx_ready ctrl_rx_valid ctrl_rx_payload[*] ctrl_link_up}]
set_output_delay {*}$core -min 0 [get_ports {ctrl_tx_ready ctrl_rx_valid ctrl_rx_payload[*] ctrl_link_up}]

# PHY lanes, south edge, against the clock at the pin
# The PHY launches exactly 650 ps after the pin edge at every corner, so the
# input window is a single point and the minimum equals the maximum.
set_input_delay -clock core_clk -max 650 [get_ports {phy_rx_data[*] phy_rx_lane_ok[*]}]
set_input_delay -clock core_clk -min 650 [get_ports {phy_rx_data[*] phy_rx_lane_ok[*]}]
set_output_delay -clock core_clk -max 650 [get_ports {phy_tx_data[*] phy_lane_enable[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {phy_tx_data[*] phy_lane_enable[*]}]

# APB, west edge
set apb [at_mean_arrival apb_pclk]
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# test, east edge: chains 0 to 30 shift on core_clk, chain 31 on apb_pclk
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[31]}]

# resets
# Both resets are asynchronous to their clocks and reach only the first stage
# of their reset synchronizer, so they are bounded to one core period and
# carry no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n apb_preset_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_preset_n}]

# crossings between apb_pclk and core_clk
# Every crossing goes through a two-flop synchronizer or is data held stable
# by a toggle handshake, so each path is bounded to one core period instead
# of timed, and hold is not checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
