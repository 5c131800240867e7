module pd_tap (
  input  logic        clk,
  input  logic        rst_n,

  // pass mode and settings
  input  logic        update,
  input  logic [3:0]  mu,
  input  logic [14:0] clamp,

  // gain read or update at index
  input  logic        read,
  input  logic        step,
  input  logic [8:0]  index,
  input  logic [31:0] operand,
  input  logic [31:0] ref_conj,

  // table bus, decoded for this tap
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] rdata,

  // product, split at bit 16
  output logic [16:0] prod_i_high,
  output logic [17:0] prod_i_low,
  output logic [16:0] prod_q_high,
  output logic [17:0] prod_q_low
);

  logic        sram_req;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_wdata;

  logic [5:1]  step_pipe;
  logic [8:0]  index_pipe [1:5];
  logic [4:2]  forward_last;
  logic [4:2]  forward_prior;
  logic [31:0] gain_new;
  logic [31:0] gain_prior;

  // gain table
  always_comb begin
    sram_req = tbl_req | read | step | step_pipe[5];
    sram_write = tbl_req ? tbl_write : step_pipe[5];
    sram_addr = index;
    sram_wdata = gain_new;
    if (tbl_req) begin
      sram_addr = tbl_addr;
      sram_wdata = tbl_wdata;
    end else if (step_pipe[5]) begin
      sram_addr = index_pipe[5];
    end
  end

  sram_512x32 u_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (sram_req),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata)
  );

  // mode for the b select, one register for each byte of b so that none drives
  // more than eight select pins. Synthesis merges equal registers, so the four
  // copies differ in polarity and in reset. The two without reset are loaded
  // during the reset, while every region clock runs. The first step comes
  // several cycles after the mode changes.
  logic burst_low_i;
  logic pass_high_i;
  logic burst_low_q;
  logic pass_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_low_i <= 1'b1;
      pass_high_i <= 1'b0;
    end else begin
      burst_low_i <= !update;
      pass_high_i <= update;
    end
  end

  always_ff @(posedge clk) begin
    burst_low_q <= !update;
    pass_high_q <= update;
  end

  // multiplier operands: x and the gain in a burst, error and conj(r) in a pass.
  // a comes already selected from its register in pd.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = operand[31:16];
  assign a_q = operand[15:0];
  assign b_i[7:0] = burst_low_i ? rdata[23:16] : ref_conj[23:16];
  assign b_i[15:8] = pass_high_i ? ref_conj[31:24] : rdata[31:24];
  assign b_q[7:0] = burst_low_q ? rdata[7:0] : ref_conj[7:0];
  assign b_q[15:8] = pass_high_q ? ref_conj[15:8] : rdata[15:8];

  // partial products
  logic [31:0] ii_sum;
  logic [31:0] ii_carry;
  logic [31:0] qq_sum;
  logic [31:0] qq_carry;
  logic [31:0] iq_sum;
  logic [31:0] iq_carry;
  logic [31:0] qi_sum;
  logic [31:0] qi_carry;

  pd_mul u_mul_ii (.a(a_i), .b(b_i), .sum(ii_sum), .carry(ii_carry));
  pd_mul u_mul_qq (.a(a_q), .b(b_q), .sum(qq_sum), .carry(qq_carry));
  pd_mul u_mul_iq (.a(a_i), .b(b_q), .sum(iq_sum), .carry(iq_carry));
  pd_mul u_mul_qi (.a(a_q), .b(b_i), .sum(qi_sum), .carry(qi_carry));

  // each product stays in carry-save form across the first register, so the
  // carry-propagate adds all fall in the second stage
  logic [31:0] ii_sum_reg;
  logic [31:0] ii_carry_reg;
  logic [31:0] qq_sum_reg;
  logic [31:0] qq_carry_reg;
  logic [31:0] iq_sum_reg;
  logic [31:0] iq_carry_reg;
  logic [31:0] qi_sum_reg;
  logic [31:0] qi_carry_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_sum_reg <= '0;
      ii_carry_reg <= '0;
      qq_sum_reg <= '0;
      qq_carry_reg <= '0;
      iq_sum_reg <= '0;
      iq_carry_reg <= '0;
      qi_sum_reg <= '0;
      qi_carry_reg <= '0;
    end else begin
      ii_sum_reg <= ii_sum;
      ii_carry_reg <= ii_carry;
      qq_sum_reg <= qq_sum;
      qq_carry_reg <= qq_carry;
      iq_sum_reg <= iq_sum;
      iq_carry_reg <= iq_carry;
      qi_sum_reg <= qi_sum;
      qi_carry_reg <= qi_carry;
    end
  end

  // products as a high half and a low half with its carry out. The high half
  // takes no carry in, so each product is high * 2^16 + low exactly.
  logic signed [15:0] ii_high;
  logic signed [15:0] qq_high;
  logic signed [15:0] iq_high;
  logic signed [15:0] qi_high;
  logic [16:0] ii_low;
  logic [16:0] qq_low;
  logic [16:0] iq_low;
  logic [16:0] qi_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_high <= '0;
      qq_high <= '0;
      iq_high <= '0;
      qi_high <= '0;
      ii_low <= '0;
      qq_low <= '0;
      iq_low <= '0;
      qi_low <= '0;
    end else begin
      ii_high <= ii_sum_reg[31:16] + ii_carry_reg[31:16];
      qq_high <= qq_sum_reg[31:16] + qq_carry_reg[31:16];
      iq_high <= iq_sum_reg[31:16] + iq_carry_reg[31:16];
      qi_high <= qi_sum_reg[31:16] + qi_carry_reg[31:16];
      ii_low <= {1'b0, ii_sum_reg[15:0]} + {1'b0, ii_carry_reg[15:0]};
      qq_low <= {1'b0, qq_sum_reg[15:0]} + {1'b0, qq_carry_reg[15:0]};
      iq_low <= {1'b0, iq_sum_reg[15:0]} + {1'b0, iq_carry_reg[15:0]};
      qi_low <= {1'b0, qi_sum_reg[15:0]} + {1'b0, qi_carry_reg[15:0]};
    end
  end

  // complex combine, high and low halves kept apart to keep the adders short.
  // The q low half is biased by -2^17 (its top bit inverted) so that it fits
  // 18 signed bits, and the high half takes the +2 that restores it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_i_high <= '0;
      prod_i_low <= '0;
      prod_q_high <= '0;
      prod_q_low <= '0;
    end else begin
      prod_i_high <= 17'(ii_high) - 17'(qq_high);
      prod_i_low <= {1'b0, ii_low} - {1'b0, qq_low};
      prod_q_high <= 17'(iq_high) + 17'(qi_high) + 17'd2;
      prod_q_low <= ({1'b0, iq_low} + {1'b0, qi_low}) ^ 18'h20000;
    end
  end

  // step d = (q + 2^(13+mu)) >> (14+mu) is formed as t = q >> (13+mu), d = (t+1) >> 1
  logic signed [20:0] coarse_i;
  logic signed [20:0] coarse_q;
  logic signed [19:0] shift_i;
  logic signed [19:0] shift_q;

  assign coarse_i = (21'(signed'(prod_i_high)) <<< 3) + 21'(signed'(prod_i_low) >>> 13);
  assign coarse_q = (21'(signed'(prod_q_high)) <<< 3) + 21'(signed'(prod_q_low) >>> 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_i <= '0;
      shift_q <= '0;
    end else begin
      shift_i <= 20'(coarse_i >>> mu);
      shift_q <= 20'(coarse_q >>> mu);
    end
  end

  // step and index pipeline, write-back in the odd cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pipe <= '0;
      for (int k = 1; k <= 5; k++) begin
        index_pipe[k] <= '0;
      end
    end else begin
      step_pipe <= {step_pipe[4:1], step};
      index_pipe[1] <= index;
      for (int k = 2; k <= 5; k++) begin
        index_pipe[k] <= index_pipe[k-1];
      end
    end
  end

  // same-index forwarding: the reads of the next two steps miss this write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_last <= '0;
      forward_prior <= '0;
    end else begin
      forward_last[2] <= step_pipe[1] & step_pipe[3] & (index_pipe[1] == index_pipe[3]);
      forward_prior[2] <= step_pipe[1] & step_pipe[5] & (index_pipe[1] == index_pipe[5]);
      forward_last[4:3] <= forward_last[3:2];
      forward_prior[4:3] <= forward_prior[3:2];
    end
  end

  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  always_comb begin
    if (forward_last[4]) begin
      {gain_i, gain_q} = gain_new;
    end else if (forward_prior[4]) begin
      {gain_i, gain_q} = gain_prior;
    end else begin
      {gain_i, gain_q} = rdata;
    end
  end

  // gain + d = (2 gain + 1 + t) >> 1, then the clamp
  logic signed [16:0] twice_i;
  logic signed [16:0] twice_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [15:0] clamped_i;
  logic signed [15:0] clamped_q;
  logic signed [20:0] limit;

  assign limit = 21'(clamp);
  assign twice_i = {gain_i, 1'b1};
  assign twice_q = {gain_q, 1'b1};
  assign sum_i = (21'(twice_i) + 21'(shift_i)) >>> 1;
  assign sum_q = (21'(twice_q) + 21'(shift_q)) >>> 1;

  always_comb begin
    clamped_i = sum_i[15:0];
    if (sum_i > limit) begin
      clamped_i = 16'(limit);
    end else if (sum_i < -limit) begin
      clamped_i = 16'(-limit);
    end
    clamped_q = sum_q[15:0];
    if (sum_q > limit) begin
      clamped_q = 16'(limit);
    end else if (sum_q < -limit) begin
      clamped_q = 16'(-limit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_new <= '0;
      gain_prior <= '0;
    end else if (step_pipe[4]) begin
      gain_new <= {clamped_i, clamped_q};
      gain_prior <= gain_new;
    end
  end

endmodule
