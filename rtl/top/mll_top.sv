// the base top: flit partition with a replay buffer of 64 flits
`define MLL_FLIT_PARTITION mll_flit
module mll_top
  import mll_pkg::*;
#(
  localparam int REPLAY_DEPTH = 64,
  localparam int MARKERS_KEPT = 4,
  localparam logic [31:0] ID_VALUE = 32'h4D4C_4C01,
  localparam int CREDIT_BITS = 7,
  localparam int CREDIT_MAX = 127
)
`include "mll_top_body.svh"
endmodule
`undef MLL_FLIT_PARTITION
