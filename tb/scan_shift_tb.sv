`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_SHIFT = 2 * MAX_LENGTH + EXTRA_BITS;
  localparam int MATCH_WINDOW = 64;
  localparam realtime HALF_PERIOD = 20ns;

  logic clk_dac = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_bb = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_bb_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        bb_ready;
  wire        reg_ack;
  wire        reg_error;
  wire        reg_irq;
  wire [31:0] reg_rdata;
  wire [13:0] dac_i;
  wire [13:0] dac_q;
  wire        dac_valid;

  inbound_tx dut (
    .clk_dac   (clk_dac),
    .clk_adc   (clk_adc),
    .clk_bb    (clk_bb),
    .rst_dac_n (rst_dac_n),
    .rst_adc_n (rst_adc_n),
    .rst_bb_n  (rst_bb_n),
    .time_sync (1'b0),
    .adc_i     (12'd0),
    .adc_q     (12'd0),
    .adc_valid (1'b0),
    .bb_data   (32'd0),
    .bb_kind   (2'd0),
    .bb_valid  (1'b0),
    .bb_ready  (bb_ready),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (14'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int shift_cycles [DOMAINS];
  int seed = 1;
  bit pattern [MAX_SHIFT];
  bit captured [CHAINS][MAX_SHIFT];
  bit failed = 1'b0;

  function automatic int chain_domain(int chain);
    return chain < 6 ? 0 : chain - 5;
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      0: return "clk_dac";
      1: return "clk_adc";
      default: return "clk_bb";
    endcase
  endfunction

  // clocks
  // The three shift clocks run at 25 MHz with their rising edges apart, so a
  // chain that crosses clocks loses or repeats a bit.
  initial begin
    forever begin
      #(HALF_PERIOD) clk_dac = 1'b1;
      #(HALF_PERIOD) clk_dac = 1'b0;
    end
  end

  initial begin
    #7ns;
    forever begin
      #(HALF_PERIOD) clk_adc = 1'b1;
      #(HALF_PERIOD) clk_adc = 1'b0;
    end
  end

  initial begin
    #13ns;
    forever begin
      #(HALF_PERIOD) clk_bb = 1'b1;
      #(HALF_PERIOD) clk_bb = 1'b0;
    end
  end

  task automatic wait_falling(int domain);
    case (domain)
      0: @(negedge clk_dac);
      1: @(negedge clk_adc);
      default: @(negedge clk_bb);
    endcase
  endtask

  // Each chain takes a new bit on every falling edge of its clock and shows
  // the bit of N rising edges before at scan_out, N being its length.
  task automatic shift(int domain);
    for (int step = 0; step < shift_cycles[domain]; step++) begin
      wait_falling(domain);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) begin
          captured[chain][step] = scan_out[chain];
          scan_in[chain] = pattern[step] ^ invert[chain];
        end
      end
    end
  endtask

  // pattern
  // walking one, walking zero and alternating bits, then pseudorandom bits
  task automatic make_pattern();
    int unsigned state = seed == 0 ? 32'h1 : seed;
    for (int index = 0; index < MAX_SHIFT; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (index < 16) begin
        pattern[index] = index == 8;
      end else if (index < 32) begin
        pattern[index] = index != 24;
      end else if (index < 48) begin
        pattern[index] = index[0];
      end else begin
        pattern[index] = state[0];
      end
    end
  endtask

  // bits out of one chain against the pattern delayed by delay clocks
  function automatic int mismatches(int chain, int delay, int last);
    int count = 0;
    for (int step = delay; step < last; step++) begin
      if (captured[chain][step] != pattern[step - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check(int chain);
    int last = shift_cycles[chain_domain(chain)];
    int first_bad = -1;
    int wrong;
    string name = domain_name(chain_domain(chain));
    wrong = mismatches(chain, length[chain], last);
    for (int step = length[chain]; step < last && first_bad < 0; step++) begin
      if (captured[chain][step] != pattern[step - length[chain]]) begin
        first_bad = step;
      end
    end
    if (wrong == 0) begin
      $display("chain %0d %s %0d flops, %0d bits out: PASS", chain, name, length[chain], last - length[chain]);
      return;
    end
    failed = 1'b1;
    $display("chain %0d %s %0d flops: FAIL, first bad bit is pattern bit %0d after %0d shift clocks (expected %0d, read %0d), %0d of %0d bits wrong",
             chain, name, length[chain], first_bad - length[chain], first_bad, pattern[first_bad - length[chain]],
             captured[chain][first_bad], wrong, last - length[chain]);
    for (int delay = 1; delay <= last - MATCH_WINDOW; delay++) begin
      if (mismatches(chain, delay, last) == 0) begin
        $display("chain %0d: the pattern comes out after %0d clocks", chain, delay);
        return;
      end
    end
    $display("chain %0d: no delay from 1 to %0d clocks gives the pattern back", chain, last - MATCH_WINDOW);
  endtask

  initial begin
    int longest [DOMAINS] = '{0, 0, 0};
    int pattern_bits;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL no usable length for chain %0d", chain);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest[chain_domain(chain)]) begin
        longest[chain_domain(chain)] = length[chain];
      end
    end
    // every chain is checked on more bits than the longest chain holds
    pattern_bits = EXTRA_BITS;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      pattern_bits = longest[domain] + EXTRA_BITS > pattern_bits ? longest[domain] + EXTRA_BITS : pattern_bits;
    end
    for (int domain = 0; domain < DOMAINS; domain++) begin
      shift_cycles[domain] = longest[domain] + pattern_bits;
    end
    make_pattern();

    // resets pass straight through in test mode
    #95ns;
    rst_dac_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_bb_n = 1'b1;

    fork
      shift(0);
      shift(1);
      shift(2);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// The Liberty gives this cell only as a state table, which read_liberty leaves
// out, so its latch and gate are written here.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
