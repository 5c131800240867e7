module interp
  import inbound_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // burst start and chips from the framer
  input  logic        burst_open,
  input  logic [3:0]  burst_phase,
  input  logic        chip_valid,
  input  logic        chip_neg_i,
  input  logic        chip_neg_q,

  // table bus
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [13:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata_interp,

  // interpolator output register
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  logic [1:0]  start_delay;
  logic        running;
  logic [4:0]  sample;
  logic [3:0]  phase;
  logic [2:1]  chip_edge;

  logic [7:0]  window_present;
  logic [7:0]  window_neg_i;
  logic [7:0]  window_neg_q;
  logic [7:0]  shifted_present;

  logic        tbl_hit;
  logic [3:1]  tbl_read;
  logic [1:0]  tbl_word;

  logic        taps0_req;
  logic        taps1_req;
  logic        taps_write;
  logic [8:0]  taps_addr;
  logic [63:0] taps_wdata;
  logic [63:0] taps_wmask;
  logic [63:0] taps0_rdata;
  logic [63:0] taps1_rdata;
  logic [15:0] tap [8];

  logic [15:0] term_i [8];
  logic [15:0] term_q [8];
  logic [7:0]  carry_i;
  logic [7:0]  carry_q;

  logic        pair_valid;
  logic [16:0] pair_i [4];
  logic [16:0] pair_q [4];
  logic [3:0]  pair_carry_i;
  logic [3:0]  pair_carry_q;

  logic        quad_valid;
  logic [17:0] quad_i [2];
  logic [17:0] quad_q [2];
  logic [1:0]  quad_carry_i;
  logic [1:0]  quad_carry_q;

  logic        sum_valid;
  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic        sum_carry_i;
  logic        sum_carry_q;

  logic [19:0] total_i;
  logic [19:0] total_q;

  function automatic logic [15:0] sat16(input logic [19:0] value);
    if (!value[19] && value[18:15] != 4'b0000) begin
      return 16'h7fff;
    end else if (value[19] && value[18:15] != 4'b1111) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // phase sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      running <= 1'b0;
      sample <= '0;
      phase <= '0;
      chip_edge <= '0;
    end else begin
      start_delay <= {start_delay[0], burst_open};
      chip_edge <= {chip_edge[1], running && sample == 5'd0};
      if (burst_open) begin
        phase <= burst_phase;
        running <= 1'b0;
      end else if (start_delay[1]) begin
        running <= 1'b1;
        sample <= '0;
      end else if (running) begin
        sample <= (sample == 5'(CHIP_SAMPLES - 1)) ? 5'd0 : sample + 5'd1;
        if (chip_edge[2] && shifted_present == '0) begin
          running <= 1'b0;
        end
      end
    end
  end

  // chip window, shifted as the first read of each chip arrives
  assign shifted_present = {window_present[6:0], chip_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_present <= '0;
      window_neg_i <= '0;
      window_neg_q <= '0;
    end else if (burst_open) begin
      window_present <= '0;
    end else if (chip_edge[2]) begin
      window_present <= shifted_present;
      window_neg_i <= {window_neg_i[6:0], chip_neg_i};
      window_neg_q <= {window_neg_q[6:0], chip_neg_q};
    end
  end

  // tap tables, bursts and table accesses never overlap
  assign tbl_hit = tbl_req && tbl_addr[13:11] == 3'b010;

  always_comb begin
    taps0_req = running || (tbl_hit && !tbl_addr[1]);
    taps1_req = running || (tbl_hit && tbl_addr[1]);
    taps_write = !running && tbl_write;
    taps_addr = running ? {sample, phase} : tbl_addr[10:2];
    taps_wdata = {tbl_wdata, tbl_wdata};
    taps_wmask = tbl_addr[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
  end

  sram_512x64 u_taps0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (taps0_req),
    .write (taps_write),
    .addr  (taps_addr),
    .wdata (taps_wdata),
    .wmask (taps_wmask),
    .rdata (taps0_rdata)
  );

  sram_512x64 u_taps1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (taps1_req),
    .write (taps_write),
    .addr  (taps_addr),
    .wdata (taps_wdata),
    .wmask (taps_wmask),
    .rdata (taps1_rdata)
  );

  // table read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_read <= '0;
    end else begin
      tbl_read <= {tbl_read[2:1], tbl_hit && !tbl_write};
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_hit) begin
      tbl_word <= tbl_addr[1:0];
    end
    if (tbl_read[3]) begin
      case (tbl_word)
        2'd0: tbl_rdata_interp <= taps0_rdata[31:0];
        2'd1: tbl_rdata_interp <= taps0_rdata[63:32];
        2'd2: tbl_rdata_interp <= taps1_rdata[31:0];
        default: tbl_rdata_interp <= taps1_rdata[63:32];
      endcase
    end
  end

  // signed or zero terms
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap[k] = taps0_rdata[16*k +: 16];
      tap[k + 4] = taps1_rdata[16*k +: 16];
    end
    for (int k = 0; k < 8; k++) begin
      carry_i[k] = window_present[k] & window_neg_i[k];
      carry_q[k] = window_present[k] & window_neg_q[k];
      term_i[k] = window_present[k] ? (tap[k] ^ {16{window_neg_i[k]}}) : 16'h0;
      term_q[k] = window_present[k] ? (tap[k] ^ {16{window_neg_q[k]}}) : 16'h0;
    end
  end

  // adder tree valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pair_valid <= window_present != '0;
      quad_valid <= pair_valid;
      sum_valid <= quad_valid;
    end
  end

  // adder tree, the +1 of each negated term enters as a carry in
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      pair_i[n] <= {term_i[2*n][15], term_i[2*n]} + {term_i[2*n+1][15], term_i[2*n+1]} + 17'(carry_i[2*n]);
      pair_q[n] <= {term_q[2*n][15], term_q[2*n]} + {term_q[2*n+1][15], term_q[2*n+1]} + 17'(carry_q[2*n]);
      pair_carry_i[n] <= carry_i[2*n+1];
      pair_carry_q[n] <= carry_q[2*n+1];
    end

    for (int n = 0; n < 2; n++) begin
      quad_i[n] <= {pair_i[2*n][16], pair_i[2*n]} + {pair_i[2*n+1][16], pair_i[2*n+1]} + 18'(pair_carry_i[2*n]);
      quad_q[n] <= {pair_q[2*n][16], pair_q[2*n]} + {pair_q[2*n+1][16], pair_q[2*n+1]} + 18'(pair_carry_q[2*n]);
    end
    quad_carry_i <= {pair_carry_i[3], pair_carry_i[1]};
    quad_carry_q <= {pair_carry_q[3], pair_carry_q[1]};

    sum_i <= {quad_i[0][17], quad_i[0]} + {quad_i[1][17], quad_i[1]} + 19'(quad_carry_i[0]);
    sum_q <= {quad_q[0][17], quad_q[0]} + {quad_q[1][17], quad_q[1]} + 19'(quad_carry_q[0]);
    sum_carry_i <= quad_carry_i[1];
    sum_carry_q <= quad_carry_q[1];
  end

  // last carry and saturation
  assign total_i = {sum_i[18], sum_i} + 20'(sum_carry_i);
  assign total_q = {sum_q[18], sum_q} + 20'(sum_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_valid <= sum_valid;
      x_i <= sum_valid ? sat16(total_i) : 16'h0;
      x_q <= sum_valid ? sat16(total_q) : 16'h0;
    end
  end

endmodule
