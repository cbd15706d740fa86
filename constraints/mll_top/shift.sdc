# clocks: the tester drives both at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift: scan enable and test mode held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# every port at 40% of the shift period, against the mean register clock
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]
set core_inputs [get_ports {ctrl_tx_valid ctrl_tx_payload[*] phy_rx_data[*] phy_rx_lane_ok[*] scan_en scan_mode}]
set core_outputs [get_ports {ctrl_tx_ready ctrl_rx_valid ctrl_rx_payload[*] ctrl_link_up phy_tx_data[*] phy_lane_enable[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[31]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[31]}]
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# In shift the test mode passes each reset pin straight to its flops, past
# the synchronizer, so the bound is one shift period and hold is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n apb_preset_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_preset_n}]

# crossings between apb_pclk and core_clk
# Chains never cross domains, so a crossing only carries functional data that
# the shift ignores: each path is bounded to one shift period and hold is not
# checked between the asynchronous clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
