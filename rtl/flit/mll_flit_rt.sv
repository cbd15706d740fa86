// the extended-reach flit partition: a replay buffer of 128 flits in four SRAMs
module mll_flit_rt
  import mll_pkg::*;
#(
  localparam int REPLAY_DEPTH = 128
)
`include "mll_flit_body.svh"
endmodule
