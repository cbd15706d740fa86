package mll_pkg;

  // lane and flit geometry
  localparam int LANES = 8;
  localparam int LANE_BITS = 64;
  localparam int FLIT_BITS = 512;
  localparam int PAYLOAD_BITS = 448;
  localparam int HEADER_BITS = 32;
  localparam int CRC_BITS = 32;

  // flop bypass depth in core cycles, set from the first synthesis (2 to 8)
  localparam int BYPASS_DEPTH = 8;

  // header fields
  localparam logic [1:0] FLIT_PAYLOAD = 2'b01;
  localparam logic [1:0] FLIT_NULL = 2'b10;

  // training marker
  localparam logic [31:0] MARKER_SYNC = 32'hB5C3_1E6D;
  localparam int MARKER_PERIOD = 64;

  localparam logic [2:0] PHASE_ALIGN = 3'd0;
  localparam logic [2:0] PHASE_CHECK = 3'd1;
  localparam logic [2:0] PHASE_MASK = 3'd2;
  localparam logic [2:0] PHASE_DONE = 3'd3;
  localparam logic [2:0] PHASE_ACTIVE = 3'd4;

  // scan chains per level
  localparam int LANE_PAIR_CHAINS = 4;
  localparam int FLIT_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 7;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * LANE_PAIR_CHAINS + FLIT_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

endpackage
