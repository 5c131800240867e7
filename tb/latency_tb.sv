`timescale 1ns/1ps

module latency_tb;

  import inbound_tx_pkg::*;

  logic clk_dac = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_bb = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_bb_n = 1'b0;

  logic        time_sync = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] bb_data = '0;
  logic [1:0]  bb_kind = '0;
  logic        bb_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  wire [13:0] dac_i;
  wire [13:0] dac_q;
  wire        dac_valid;
  wire        bb_ready;
  wire        reg_ack;
  wire        reg_error;
  wire [31:0] reg_rdata;
  wire        reg_irq;
  wire [SCAN_CHAINS-1:0] scan_out;

  inbound_tx dut (.*);

  always #4.0845 clk_dac = ~clk_dac;
  always #4.0845 clk_adc = ~clk_adc;
  always #10.0 clk_bb = ~clk_bb;

  // time as the interface counts it: edges since time_sync was sampled high
  integer now = -1;
  always @(posedge clk_dac) begin
    if (time_sync) now <= 0;
    else if (now >= 0) now <= now + 1;
  end

  task automatic reg_access(input logic write, input logic [13:0] addr, input logic [31:0] data);
    @(posedge clk_bb);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_bb);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic send_word(input logic [1:0] kind, input logic [31:0] data);
    @(posedge clk_bb);
    bb_kind <= kind;
    bb_data <= data;
    bb_valid <= 1'b1;
    @(posedge clk_bb);
    while (bb_ready !== 1'b1) @(posedge clk_bb);
    bb_valid <= 1'b0;
  endtask

  // cycles from the interpolator output register to the DAC port, for the
  // first sample of each burst
  integer limit = 11;
  integer x_time;
  integer dac_time;
  integer latency;
  integer first_latency = -1;
  integer t1;
  integer errors = 0;
  logic   x_seen;
  logic   dac_seen;

  task automatic burst(input integer ahead, input integer fraction);
    integer epoch;
    epoch = (now + ahead) * 16 + fraction;
    // t1 = ceil(A / 16) - 120 with A = E
    t1 = (epoch + 15) / 16 - 120;
    x_seen = 1'b0;
    dac_seen = 1'b0;
    send_word(KIND_START, 32'h8000_0001);
    send_word(KIND_LAST, 32'h5555_aaaa);
    send_word(KIND_EPOCH, epoch);
    wait (dac_seen === 1'b1);
    latency = dac_time - x_time;
    $display("LATENCY burst with f = %0d: x(0) at %0d, dac(0) at %0d, t1 %0d, latency %0d cycles",
             (16 - fraction) % 16, x_time, dac_time, t1, latency);
    if (dac_time != t1) begin
      $display("LATENCY FAIL first DAC sample at %0d, scheduled for %0d", dac_time, t1);
      errors = errors + 1;
    end
    if (latency > limit) begin
      $display("LATENCY FAIL %0d cycles, more than %0d", latency, limit);
      errors = errors + 1;
    end
    if (first_latency >= 0 && latency != first_latency) begin
      $display("LATENCY FAIL %0d cycles, the first burst had %0d", latency, first_latency);
      errors = errors + 1;
    end
    first_latency = latency;
    wait (dac_valid === 1'b0);
  endtask

  always @(posedge clk_dac) begin
    if (!x_seen && dut.u_interp.x_valid === 1'b1) begin
      x_seen <= 1'b1;
      x_time <= now;
    end
    if (!dac_seen && dac_valid === 1'b1) begin
      dac_seen <= 1'b1;
      dac_time <= now;
    end
  end

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (8) @(posedge clk_bb);
    rst_adc_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_bb_n = 1'b1;
    repeat (40) @(posedge clk_bb);
    reg_access(1'b1, 14'h001, 32'h1);
    @(posedge clk_dac);
    time_sync <= 1'b1;
    @(posedge clk_dac);
    time_sync <= 1'b0;
    repeat (20) @(posedge clk_dac);
    burst(600, 0);
    burst(600, 11);
    burst(600, 4);
    if (errors == 0) $display("LATENCY PASS %0d cycles", first_latency);
    $finish;
  end

  initial begin
    #2000000;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
