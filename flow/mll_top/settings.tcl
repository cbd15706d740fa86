set design mll_top
set macro_masters {}
set block_masters {mll_lane_pair mll_flit}
set block_lefs {}
set block_libs {}

# floorplan
set core_margin 1.08
set phy_strip 4.0
set ctrl_strip 4.0
set slice_channel 10.0
# At 50 um the wires crossing the middle of the die overflowed M4 by a track
# in 11 gcell edges; 54 um keeps the die under its area limit.
set crossbar_band 54.0
# At 1 um the gcell rows next to a slice's crossbar edge carried twice the M4
# wires of those further in and overflowed, so cells keep 2 um from every partition.
set block_halo 2.0
set tap_distance 25
set row_min_width 14
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin_layer M7
set pin_sides {
  phy_* bottom
  ctrl_* top
  core_* top
  apb_* left
  scan_* right
}

set pin_order {phy_rx_data 64 phy_tx_data 64}
set block_pin_sides {
  mll_lane_pair {phy_* bottom xbar_* top}
  mll_flit {ctrl_* top xbar_* bottom}
}

# power grid
set grid_top_layer M9
# The band's M5 straps feed only the top's own cells, and their via stacks to
# the rails take M4 tracks from the crossing wires, so they stand 10.8 um apart.
set m5_pitch 10.8
set m6_pitch 5.4
set m7_pitch 10.8
set partition_m7_pitch 5.4
set m8_pitch 5.4
set m9_pitch 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# at 0.62 the crossbar packed into the lower half of the band and the middle overflowed
set place_density 0.55
set max_fanout 24
set port_buffer_cell BUFx2_ASAP7_75t_L
set phy_port_buffer_cell BUFx6f_ASAP7_75t_SL
set sequencer_pattern {u_sequencer.*}

# scan: partitions' chains pass through scan_in[23:0] and scan_out[23:0]
set scan_chains {core_clk {24 25 26 27 28 29 30} apb_pclk {31}}
set scan_max_length 1000

# timing
set derate 0.05
set setup_uncertainty 30
set wns_limit -50
set macro_derate 0.10

# clock tree
set trunk_cell BUFx16f_ASAP7_75t_SL
set spine_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set flit_delay_stages 2
# Every level of the register tree is a BUFx12f, as its leaves are. Given a
# BUFx8 for one level, the tree builder put the registers 20 ps later.
set tree_cells {BUFx12f_ASAP7_75t_SL}
set tree_leaf_sinks 36
set tree_leaf_cell BUFx12f_ASAP7_75t_SL
set clock_route_layers M6-M7
set setup_margin 0
set hold_margin 3
set hold_buffer_percent 40
# RVT delay cells give about a fifth more delay than LVT in the same area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set layer_adjustment 0.25
set top_routing_layer M7
set groute_wns_limit -5
set routed_hold_margin 3

# Vt by slack after routing: cells with this much setup slack at SS take
# the next higher Vt, any whose path then falls under the kept slack go back,
# and hold at FF may fall to the kept hold slack at most
set vt_swap_slack_ps 60
set vt_keep_slack_ps 40
set vt_keep_hold_ps 20
set vt_keep {spare*}
# The top's registers keep their Vt: a swapped register's hold time and its
# leaf's clock move the top's own hold, which has a few ps to spare.
set vt_registers 0

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set netlist_skip_cells {FILLER* TAPCELL*}
