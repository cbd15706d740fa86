module mll_xbar_rx
  import mll_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [LANES-1:0]     lane_set,
  input  logic                 half_width,
  input  logic                 armed,
  input  logic [FLIT_BITS-1:0] lane_data,
  input  logic [LANES-1:0]     lane_marker,
  output logic                 flit_mode,
  output logic [FLIT_BITS-1:0] flit,
  output logic                 flit_valid
);

  // slot s and slot s+4 both come from lane s+j, j = 0 to 4
  localparam int SOURCES = 5;

  logic [LANES-1:0][2:0]         rank;
  logic [3:0][SOURCES-1:0]       low_select_q;
  logic [3:0][SOURCES-1:0]       high_select_q;
  logic [LANES-1:0]              marker_active;
  logic                          start;
  logic                          mode_q;
  logic                          load_low_q;
  logic                          load_high_q;
  logic                          valid_q;
  logic [3:0][63:0]              low_next;
  logic [3:0][63:0]              high_next;
  logic [LANES-1:0][63:0]        flit_q;

  // rank of each lane in the active set
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      rank[n] = '0;
      for (int m = 0; m < n; m++) begin
        rank[n] = rank[n] + 3'(lane_set[m]);
      end
    end
  end

  // static source selects
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_select_q <= '0;
      high_select_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < SOURCES; j++) begin
          if (half_width) begin
            low_select_q[s][j] <= lane_set[s + j] && (rank[s + j] == 3'(s));
            high_select_q[s][j] <= lane_set[s + j] && (rank[s + j] == 3'(s));
          end else begin
            low_select_q[s][j] <= (j == 0);
            high_select_q[s][j] <= (j == 4);
          end
        end
      end
    end
  end

  // flit mode starts after an ACTIVE marker on every lane of the set
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      marker_active[n] = lane_marker[n] && (lane_data[64 * n + 44 +: 3] == PHASE_ACTIVE);
    end
  end

  assign start = armed && !mode_q && (lane_set != '0) && ((marker_active | ~lane_set) == '1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      mode_q <= 1'b0;
      load_low_q <= 1'b0;
      load_high_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (start) begin
        mode_q <= 1'b1;
        load_low_q <= 1'b1;
        load_high_q <= !half_width;
      end else if (mode_q && half_width) begin
        load_low_q <= load_high_q;
        load_high_q <= load_low_q;
      end
      valid_q <= load_high_q;
    end
  end

  // receive register, first half held at half width
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_next[s] = '0;
      high_next[s] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        low_next[s] = low_next[s] | ({64{low_select_q[s][j]}} & lane_data[64 * (s + j) +: 64]);
        high_next[s] = high_next[s] | ({64{high_select_q[s][j]}} & lane_data[64 * (s + j) +: 64]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (load_low_q) begin
        flit_q[s] <= low_next[s];
      end
      if (load_high_q) begin
        flit_q[s + 4] <= high_next[s];
      end
    end
  end

  assign flit_mode = mode_q;
  assign flit = flit_q;
  assign flit_valid = valid_q;

endmodule
