module mll_xbar_tx
  import mll_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [LANES-1:0]     lane_set,
  input  logic                 half_width,
  input  logic                 flow,
  input  logic [FLIT_BITS-1:0] flit,
  output logic                 flit_ready,
  output logic [FLIT_BITS-1:0] lane_data
);

  // at half width lane n can only hold rank n-4 to n, which limits its sources
  function automatic logic reachable(int lane, int slot);
    if (slot == lane) begin
      return 1'b1;
    end
    if (slot < 4) begin
      return (lane >= slot) && (lane <= slot + 4);
    end
    return (lane >= slot - 4) && (lane <= slot);
  endfunction

  logic                        second_half_q;
  logic                        second_half_next;
  logic [LANES-1:0][2:0]       rank;
  logic [LANES-1:0][LANES-1:0] select_next;
  logic [LANES-1:0][LANES-1:0] select_q;
  logic [LANES-1:0][63:0]      lane_next;
  logic [LANES-1:0][63:0]      lane_q;

  // half-width phase
  assign second_half_next = flow && half_width && !second_half_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_half_q <= 1'b0;
    end else begin
      second_half_q <= second_half_next;
    end
  end

  assign flit_ready = flow && (!half_width || second_half_q);

  // rank of each lane in the active set
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      rank[n] = '0;
      for (int m = 0; m < n; m++) begin
        rank[n] = rank[n] + 3'(lane_set[m]);
      end
    end
  end

  // one-hot slot select for the coming cycle
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int s = 0; s < LANES; s++) begin
        if (!reachable(n, s)) begin
          select_next[n][s] = 1'b0;
        end else if (!half_width) begin
          select_next[n][s] = (s == n);
        end else if (second_half_next) begin
          select_next[n][s] = (s >= 4) && lane_set[n] && (rank[n] == 3'(s - 4));
        end else begin
          select_next[n][s] = (s < 4) && lane_set[n] && (rank[n] == 3'(s));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select_next;
    end
  end

  // lane register
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_next[n] = '0;
      for (int s = 0; s < LANES; s++) begin
        if (reachable(n, s)) begin
          lane_next[n] = lane_next[n] | ({64{select_q[n][s]}} & flit[64 * s +: 64]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lane_q <= lane_next;
  end

  assign lane_data = lane_q;

endmodule
