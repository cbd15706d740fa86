set design mll_flit
set macro_masters {fakeram7_64x256}
set block_lefs {}
set block_libs {}

# floorplan
set utilisation 0.52
set core_height 49.95
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set row_min_width 14
set pin_layer_vertical M5
set pin_layer_horizontal M4
# pattern, end, place from that end, orientation (MY and R0 turn the pins east and west)
set sram_places {
  *u_ram_low* west 0 MY
  *u_ram_high* east 0 R0
}
set sram_column 0
set pin_sides {
  ctrl_* top
  xbar_* bottom
  seq_* bottom
  core_clk bottom
  core_rst_n bottom
  scan_* bottom
}

set pin_order {xbar_tx_flit 64 xbar_rx_flit 64}

# power grid
set grid_top_layer M6
set m5_pitch 5.4
set m6_pitch 2.7

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set max_fanout 24

# scan
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}
set scan_max_length 1000

# timing
set derate 0.05
set setup_uncertainty 30
set wns_limit -50
set macro_derate 0.10

# clock tree
set tree_root_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_route_layers M5-M6
set macro_clock_cell BUFx12f_ASAP7_75t_SL
set port_buffer_cell BUFx3_ASAP7_75t_SL
set setup_margin 0
set hold_margin 0
set hold_buffer_percent 40
# RVT delay cells give about a fifth more delay than LVT in the same area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set layer_adjustment 0.25
set top_routing_layer M6
# A margin just under 0 at global route leaves out the repair's padding of
# endpoints that meet hold narrowly, which the routed round covers on
# extracted wires with its own margin.
set groute_hold_margin -0.1
set routed_hold_margin 3

# inputs whose minimum in scan shift, 0 from the mean clock, lies below the
# functional one: none
set shift_bound_inputs {}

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
