module apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int wait_limit = 64;
  int errors = 0;
  int last_wait = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, input bit start_now = 0);
    int waited;
    if (!start_now)
      @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(negedge pclk);
    penable = 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waited++;
      if (waited > wait_limit) begin
        errors++;
        $display("BENCH FAIL %0t apb: access to %03h never completed", $time, address);
        break;
      end
    end
    last_wait = waited;
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    access(0, address, '0, data, error);
  endtask

endmodule
