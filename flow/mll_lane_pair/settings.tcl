set design mll_lane_pair
set macro_masters {fakeregfile_64x64}
set block_lefs {}
set block_libs {}

# floorplan
set utilisation 0.52
set aspect 3.0
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set row_min_width 14
set pin_layer_vertical M5
set pin_layer_horizontal M4
set centre_pins 0.2
set pin_sides {
  phy_* bottom
  xbar_* top
  seq_* top
  lane_base* top
  core_clk top
  core_rst_n top
  scan_* top
}

set pin_order {phy_rx_data 64 phy_tx_data 64 xbar_tx_data 64 xbar_rx_data 64}

# power grid
set grid_top_layer M6
set m5_pitch 5.4
set m5_offset 0.3
set m6_pitch 2.7
set row_end_inset 0.3
set row_end_gap 1.08
set regfile_m5_pitch 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set max_fanout 24

# scan
set scan_chains {core_clk {0 1 2 3}}
set scan_max_length 1000

# timing
set derate 0.05
set setup_uncertainty 30
set wns_limit -50
set macro_derate 0.10

# clock tree
set branch_root_cell BUFx16f_ASAP7_75t_SL
set branch_leaf_cell BUFx12f_ASAP7_75t_SL
set branch_leaves 8
set phy_register_cell SDFHx4_ASAP7_75t_SL
set tree_root_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_route_layers M5-M6
set macro_clock_cell BUFx12f_ASAP7_75t_SL
# the regfile's own clock gate stands in for its clock buffer
set macro_clock_gate_cell ICGx4_ASAP7_75t_SL
set port_buffer_cell BUFx3_ASAP7_75t_SL
# The PHY output paths end a few ps inside their budget, so setup repair
# leaves 5 ps there, which a new placement would otherwise take.
set setup_margin 5
set hold_margin 0
set hold_buffer_percent 40
# RVT delay cells give about a fifth more delay than LVT in the same area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set layer_adjustment 0.25
set top_routing_layer M6
set routed_hold_margin 3

# inputs whose minimum in scan shift, 0 from the mean clock, lies below the
# functional one
set shift_bound_inputs {phy_rx_*}

# Vt by slack after routing: cells with this much setup slack at SS take
# the next higher Vt, any whose path then falls under the kept slack go back,
# and hold at FF may fall to the kept hold slack at most
set vt_swap_slack_ps 60
set vt_keep_slack_ps 40
set vt_keep_hold_ps 20
set vt_keep {spare*}
set vt_registers 1

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set netlist_skip_cells {FILLER* TAPCELL*}
