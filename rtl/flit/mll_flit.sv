// the base flit partition: a replay buffer of 64 flits in two SRAMs
module mll_flit
  import mll_pkg::*;
#(
  localparam int REPLAY_DEPTH = 64
)
`include "mll_flit_body.svh"
endmodule
