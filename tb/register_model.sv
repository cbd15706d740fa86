module register_model
  import mll_tb_pkg::*;
();

  logic [31:0] ctrl;
  logic [31:0] lane_disable;
  logic [31:0] replay_timer;
  logic [31:0] credit_init;
  int errors = 0;

  task automatic report_error(string text);
    errors++;
    $display("BENCH FAIL %0t registers: %s", $time, text);
  endtask

  function automatic void apb_reset();
    ctrl = 32'h0000_0001;
    lane_disable = '0;
    replay_timer = 32'd64;
    credit_init = 32'(CREDIT_INIT_RESET);
  endfunction

  initial apb_reset();

  function automatic bit is_config(logic [11:0] address);
    return address inside {REG_ID, REG_CTRL, REG_LANE_DISABLE, REG_REPLAY_TIMER, REG_CREDIT_INIT,
                           REG_RETRAIN, REG_IRQ_STATUS};
  endfunction

  function automatic bit is_core(logic [11:0] address);
    return address inside {REG_STATUS, REG_CRC_ERRORS, REG_REPLAYS, REG_RETRAINS, REG_ROUND_TRIP,
                           REG_LANE_DELAY};
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: ctrl = data & 32'h3;
      REG_LANE_DISABLE: lane_disable = data & 32'hFF;
      REG_REPLAY_TIMER: replay_timer = data & 32'hFFFF;
      REG_CREDIT_INIT: credit_init = data[7:0] > CREDIT_MAX ? 32'(CREDIT_MAX) : data & 32'hFF;
      default: ;
    endcase
  endfunction

  task automatic check_write(logic [11:0] address, bit slverr);
    if (is_config(address) && slverr)
      report_error($sformatf("write to %03h ended with pslverr", address));
    if (!is_config(address) && !is_core(address) && !slverr)
      report_error($sformatf("write to unmapped %03h ended without pslverr", address));
  endtask

  // config registers read back exactly, core registers are only decoded
  task automatic check_read(logic [11:0] address, logic [31:0] data, bit slverr, bit core_in_reset = 0);
    logic [31:0] expected;
    bit known;
    known = 1;
    case (address)
      REG_ID: expected = ID_VALUE;
      REG_CTRL: expected = ctrl;
      REG_LANE_DISABLE: expected = lane_disable;
      REG_REPLAY_TIMER: expected = replay_timer;
      REG_CREDIT_INIT: expected = credit_init;
      default: known = 0;
    endcase
    if (known) begin
      if (slverr)
        report_error($sformatf("read of %03h ended with pslverr", address));
      else if (data !== expected)
        report_error($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
    end else if (is_core(address)) begin
      if (core_in_reset && !slverr)
        report_error($sformatf("read of core register %03h during core reset ended without pslverr", address));
      if (slverr && data !== 32'd0)
        report_error($sformatf("read of %03h with pslverr gave %08h, expected 0", address, data));
    end else if (address != REG_IRQ_STATUS && address != REG_RETRAIN && !slverr)
      report_error($sformatf("read of unmapped %03h ended without pslverr", address));
  endtask

endmodule
