module mll_apb_regs
  import mll_pkg::*;
#(
  parameter logic [31:0] ID_VALUE = 32'h4D4C_4C01,
  parameter int CREDIT_BITS = 7,
  parameter int CREDIT_RESET = 64,
  parameter int CREDIT_MAX = 127
) (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        core_rst_n,
  output logic        config_request,
  output logic [CREDIT_BITS+25:0] config_hold,
  input  logic        config_acknowledge,
  output logic        status_request,
  output logic [2:0]  status_select,
  input  logic        status_acknowledge,
  input  logic [25:0] status_data,
  input  logic        give_up
);

  logic        core_running;
  logic        config_acknowledge_sync;
  logic        status_acknowledge_sync;
  logic        give_up_sync;

  logic        link_enable_q;
  logic        irq_enable_q;
  logic [7:0]  lane_disable_q;
  logic [15:0] replay_timer_q;
  logic [CREDIT_BITS-1:0] credit_init_q;
  logic        retrain_pending_q;
  logic        irq_status_q;
  logic        give_up_q;

  logic        config_request_q;
  logic        config_staged_q;
  logic [CREDIT_BITS+25:0] config_hold_q;

  logic        status_request_q;
  logic [2:0]  status_select_q;
  logic        read_done_q;
  logic [25:0] read_data_q;
  logic [31:0] read_word;

  logic        access;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_lane_disable;
  logic        hit_replay_timer;
  logic        hit_credit_init;
  logic        hit_retrain;
  logic        hit_irq_status;
  logic        hit_core;
  logic        mapped;
  logic        core_access;
  logic        core_wait;
  logic        core_abort;
  logic        write_now;
  logic [31:0] local_data;

  sync_cell u_core_running_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  sync_cell u_config_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_sync)
  );

  sync_cell u_status_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .async_in(status_acknowledge),
    .sync_out(status_acknowledge_sync)
  );

  sync_cell u_give_up_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .async_in(give_up),
    .sync_out(give_up_sync)
  );

  // address decode
  assign access = apb_psel && apb_penable;
  assign hit_id = (apb_paddr == 12'h000);
  assign hit_ctrl = (apb_paddr == 12'h004);
  assign hit_lane_disable = (apb_paddr == 12'h008);
  assign hit_replay_timer = (apb_paddr == 12'h00C);
  assign hit_credit_init = (apb_paddr == 12'h010);
  assign hit_retrain = (apb_paddr == 12'h014);
  assign hit_irq_status = (apb_paddr == 12'h018);
  assign hit_core = (apb_paddr[11:5] == 7'h08) && (apb_paddr[1:0] == 2'b00) && (apb_paddr[4:2] <= 3'd5);
  assign mapped = hit_id || hit_ctrl || hit_lane_disable || hit_replay_timer || hit_credit_init || hit_retrain || hit_irq_status || hit_core;

  // core-domain accesses wait for the handshake, or end with an error while the core is in reset.
  // A write runs the same handshake and its data is discarded.
  assign core_access = apb_psel && hit_core;
  assign core_wait = core_access && core_running && !read_done_q;
  assign core_abort = core_access && !core_running && !read_done_q;

  assign apb_pready = apb_rst_n && !core_wait;
  assign apb_pslverr = apb_rst_n && access && (!mapped || core_abort);
  assign write_now = apb_rst_n && access && apb_pwrite && mapped && !hit_core;

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end
    if (hit_ctrl) begin
      local_data[1:0] = {irq_enable_q, link_enable_q};
    end
    if (hit_lane_disable) begin
      local_data[7:0] = lane_disable_q;
    end
    if (hit_replay_timer) begin
      local_data[15:0] = replay_timer_q;
    end
    if (hit_credit_init) begin
      local_data[CREDIT_BITS-1:0] = credit_init_q;
    end
    if (hit_irq_status) begin
      local_data[0] = irq_status_q;
    end
  end

  always_comb begin
    apb_prdata = '0;
    if (apb_rst_n && access && !apb_pwrite) begin
      if (hit_core) begin
        apb_prdata = read_done_q ? read_word : 32'd0;
      end else begin
        apb_prdata = local_data;
      end
    end
  end

  // configuration and control registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      link_enable_q <= 1'b1;
      irq_enable_q <= 1'b0;
      lane_disable_q <= '0;
      replay_timer_q <= 16'd64;
      credit_init_q <= CREDIT_BITS'(CREDIT_RESET);
    end else if (write_now) begin
      if (hit_ctrl) begin
        link_enable_q <= apb_pwdata[0];
        irq_enable_q <= apb_pwdata[1];
      end
      if (hit_lane_disable) begin
        lane_disable_q <= apb_pwdata[7:0];
      end
      if (hit_replay_timer) begin
        replay_timer_q <= apb_pwdata[15:0];
      end
      if (hit_credit_init) begin
        if (CREDIT_BITS == 7) begin
          credit_init_q <= apb_pwdata[7] ? 7'd127 : apb_pwdata[6:0];
        end else begin
          credit_init_q <= (apb_pwdata[7:0] > 8'(CREDIT_MAX)) ? CREDIT_BITS'(CREDIT_MAX) : apb_pwdata[CREDIT_BITS-1:0];
        end
      end
    end
  end

  // link failure interrupt
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      give_up_q <= 1'b0;
      irq_status_q <= 1'b0;
    end else begin
      give_up_q <= give_up_sync;
      if (give_up_sync && !give_up_q) begin
        irq_status_q <= 1'b1;
      end else if (write_now && hit_irq_status && apb_pwdata[0]) begin
        irq_status_q <= 1'b0;
      end
    end
  end

  // gated by the reset like apb_pready, because the registers clear one edge later
  assign apb_irq = apb_rst_n && irq_status_q && irq_enable_q;

  // configuration loop: stage a copy, then toggle the request once the core has taken the last one.
  // A retrain request waits for the next copy, so it reaches the core after the configuration
  // written ahead of it.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      config_request_q <= 1'b0;
      config_staged_q <= 1'b0;
      config_hold_q <= {1'b0, CREDIT_BITS'(CREDIT_RESET), 16'd64, 8'd0, 1'b1};
      retrain_pending_q <= 1'b0;
    end else begin
      if (config_staged_q) begin
        config_request_q <= !config_request_q;
        config_staged_q <= 1'b0;
      end else if (config_acknowledge_sync == config_request_q) begin
        config_hold_q <= {retrain_pending_q, credit_init_q, replay_timer_q, lane_disable_q, link_enable_q};
        config_staged_q <= 1'b1;
      end
      if (write_now && hit_retrain && apb_pwdata[0]) begin
        retrain_pending_q <= 1'b1;
      end else if (!config_staged_q && (config_acknowledge_sync == config_request_q)) begin
        retrain_pending_q <= 1'b0;
      end
    end
  end

  // core status read
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      status_request_q <= 1'b0;
      status_select_q <= '0;
      read_done_q <= 1'b0;
    end else begin
      if (!core_wait) begin
        status_request_q <= 1'b0;
      end else if (!status_request_q && !status_acknowledge_sync) begin
        status_request_q <= 1'b1;
        status_select_q <= apb_paddr[4:2];
      end else if (status_request_q && status_acknowledge_sync) begin
        status_request_q <= 1'b0;
      end
      if (!core_access || (access && apb_pready)) begin
        read_done_q <= 1'b0;
      end else if (core_wait && status_request_q && status_acknowledge_sync) begin
        read_done_q <= 1'b1;
      end
    end
  end

  assign read_word = {6'd0, read_data_q};

  // the word is stable while the acknowledge is high
  always_ff @(posedge apb_pclk) begin
    if (status_request_q && status_acknowledge_sync) begin
      read_data_q <= status_data;
    end
  end

  assign config_request = config_request_q;
  assign config_hold = config_hold_q;
  assign status_request = status_request_q;
  assign status_select = status_select_q;

endmodule
