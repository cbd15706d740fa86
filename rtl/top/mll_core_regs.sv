module mll_core_regs
  import mll_pkg::*;
#(
  parameter int CREDIT_BITS = 7,
  parameter int CREDIT_RESET = 64
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             config_request,
  input  logic [CREDIT_BITS+25:0] config_hold,
  output logic             config_acknowledge,
  input  logic             status_request,
  input  logic [2:0]       status_select,
  output logic             status_acknowledge,
  output logic [25:0]      status_data,

  output logic             config_valid,
  output logic             link_enable,
  output logic [LANES-1:0] lane_disable,
  output logic [15:0]      replay_margin,
  output logic [7:0]       credit_init,
  output logic             retrain_request,

  input  logic             link_up,
  input  logic             half_width,
  input  logic             deskew,
  input  logic [2:0]       phase,
  input  logic [LANES-1:0] active_lanes,
  input  logic [LANES-1:0] far_mask,
  input  logic [1:0]       fallback,
  input  logic [13:0]      round_trip,
  input  logic [5:0]       delay_max,
  input  logic             crc_error,
  input  logic             replay_start,
  input  logic             retrain_event
);

  logic        config_request_sync;
  logic        config_acknowledge_q;
  logic        config_loaded_q;
  logic        config_valid_q;
  logic [CREDIT_BITS+24:0] config_q;
  logic        status_request_sync;
  logic        status_acknowledge_q;
  logic [25:0] status_data_q;
  logic [31:0] status_next;
  logic        retrain_q;
  logic [15:0] crc_errors_q;
  logic [15:0] replays_q;
  logic [15:0] retrains_q;

  sync_cell u_config_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(config_request),
    .sync_out(config_request_sync)
  );

  sync_cell u_status_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  // configuration copy, reloaded on every request toggle. The first copy after a core reset may
  // have been staged before a write that ended during the reset, so it is the second that counts.
  // A retrain request rides in the copy, behind any configuration written before it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_acknowledge_q <= 1'b0;
      config_loaded_q <= 1'b0;
      config_valid_q <= 1'b0;
      config_q <= {CREDIT_BITS'(CREDIT_RESET), 16'd64, 8'd0, 1'b1};
      retrain_q <= 1'b0;
    end else if (config_request_sync != config_acknowledge_q) begin
      config_acknowledge_q <= config_request_sync;
      config_loaded_q <= 1'b1;
      config_valid_q <= config_loaded_q;
      config_q <= config_hold[CREDIT_BITS+24:0];
      retrain_q <= config_hold[CREDIT_BITS+25];
    end else begin
      retrain_q <= 1'b0;
    end
  end

  assign config_acknowledge = config_acknowledge_q;
  assign config_valid = config_valid_q;
  assign link_enable = config_q[0];
  assign lane_disable = config_q[8:1];
  assign replay_margin = config_q[24:9];
  assign credit_init = 8'(config_q[CREDIT_BITS+24:25]);

  assign retrain_request = retrain_q;

  // error counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crc_errors_q <= '0;
      replays_q <= '0;
      retrains_q <= '0;
    end else begin
      if (crc_error && (crc_errors_q != '1)) begin
        crc_errors_q <= crc_errors_q + 16'd1;
      end
      if (replay_start && (replays_q != '1)) begin
        replays_q <= replays_q + 16'd1;
      end
      if (retrain_event && (retrains_q != '1)) begin
        retrains_q <= retrains_q + 16'd1;
      end
    end
  end

  // status read, four-phase handshake
  always_comb begin
    status_next = '0;
    case (status_select)
      3'd0: begin
        status_next[0] = link_up;
        status_next[1] = half_width;
        status_next[2] = deskew;
        status_next[6:4] = phase;
        status_next[15:8] = active_lanes;
        status_next[23:16] = far_mask;
        status_next[25:24] = fallback;
      end
      3'd1: status_next[15:0] = crc_errors_q;
      3'd2: status_next[15:0] = replays_q;
      3'd3: status_next[15:0] = retrains_q;
      3'd4: status_next[13:0] = round_trip;
      3'd5: begin
        status_next[5:0] = delay_max;
        status_next[8] = deskew;
      end
      default: status_next = '0;
    endcase
  end

  // bits 31:26 are 0 in every register and do not cross
  // the apb side sees a core reset only through its two-flop synchroniser, so a reset shorter than three
  // apb_pclk periods (30 core_clk cycles at the rated clocks) can reload this word while the bus takes it
  always_ff @(posedge core_clk) begin
    if (status_request_sync && !status_acknowledge_q) begin
      status_data_q <= status_next[25:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_acknowledge_q <= 1'b0;
    end else begin
      status_acknowledge_q <= status_request_sync;
    end
  end

  assign status_acknowledge = status_acknowledge_q;
  assign status_data = status_data_q;

endmodule
