`timescale 1ns/1ps

module fourstate_tb;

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
  always #10.0 clk_bb = ~clk_bb;

  initial begin
    #2.0;
    forever #4.0845 clk_adc = ~clk_adc;
  end

  // every output that steers the host or the DAC must be known once each
  // domain has seen its reset for a few cycles
  task automatic check_known(input string when);
    integer errors;
    errors = 0;
    if ($isunknown(bb_ready)) errors = errors + 1;
    if ($isunknown(reg_ack)) errors = errors + 1;
    if ($isunknown(reg_error)) errors = errors + 1;
    if ($isunknown(reg_irq)) errors = errors + 1;
    if ($isunknown(reg_rdata)) errors = errors + 1;
    if ($isunknown(dac_valid)) errors = errors + 1;
    if ($isunknown(dac_i)) errors = errors + 1;
    if ($isunknown(dac_q)) errors = errors + 1;
    if (errors != 0) begin
      $display("FOURSTATE FAIL %s: bb_ready=%b reg_ack=%b reg_error=%b reg_irq=%b reg_rdata=%h dac_valid=%b dac_i=%h dac_q=%h",
               when, bb_ready, reg_ack, reg_error, reg_irq, reg_rdata, dac_valid, dac_i, dac_q);
      $finish;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk_bb);
    check_known("in reset");
    rst_adc_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_bb_n = 1'b1;
    repeat (40) @(posedge clk_bb);
    check_known("after reset");

    // one register read end to end
    reg_addr = 14'h000;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    check_known("on acknowledge");
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    repeat (400) @(posedge clk_dac);
    check_known("idle");
    $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
