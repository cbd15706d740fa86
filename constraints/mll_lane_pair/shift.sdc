# clock: the tester shifts at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan shift: scan enable held high
set_case_analysis 1 [get_ports scan_en]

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

# every port at 40% of the shift period, against the mean register clock
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The crossbar, sequencer, lane number, reset and scan inputs come from the
# top's registers and chains in scan shift too, so they keep their
# functional minima.
set_input_delay {*}$core -min 10 [get_ports -filter "direction == input" {xbar_* seq_* lane_base*}]
set_input_delay {*}$core -min 13 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 85 [get_ports core_rst_n]
