// the extended-reach top: flit partition with a replay buffer of 128 flits
`define MLL_FLIT_PARTITION mll_flit_rt
module mll_top_rt
  import mll_pkg::*;
#(
  localparam int REPLAY_DEPTH = 128,
  localparam int MARKERS_KEPT = 8,
  localparam logic [31:0] ID_VALUE = 32'h4D4C_5201,
  localparam int CREDIT_BITS = 8,
  localparam int CREDIT_MAX = 128
)
`include "mll_top_body.svh"
endmodule
`undef MLL_FLIT_PARTITION
