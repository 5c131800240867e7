module pd
  import inbound_tx_pkg::*;
(
  input  logic [PD_TAPS-1:0] clk_tap,
  input  logic               rst_n,

  // burst samples
  input  logic               burst_open,
  input  logic               x_valid,
  input  logic [15:0]        x_i,
  input  logic [15:0]        x_q,
  output logic               y_valid,
  output logic [13:0]        y_i,
  output logic [13:0]        y_q,

  // table bus
  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [13:0]        tbl_addr,
  input  logic [31:0]        tbl_wdata,
  output logic [31:0]        tbl_rdata_pd,

  // update settings
  input  logic [3:0]         cfg_mu,
  input  logic [14:0]        cfg_clamp,

  // adaptation pass
  input  logic               adapt_update,
  input  logic               adapt_step,
  input  logic [31:0]        adapt_ref_conj,
  input  logic [31:0]        adapt_error
);

  localparam int LINE_LENGTH = PD_TAPS + 2;

  logic clk;

  assign clk = clk_tap[0];

  // magnitude, first step: absolute values sorted
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic        [15:0] abs_i;
  logic        [15:0] abs_q;
  logic        [15:0] mag_max;
  logic        [14:0] mag_half;
  logic               front_valid;

  assign in_i = adapt_update ? adapt_ref_conj[31:16] : (x_valid ? x_i : 16'd0);
  assign in_q = adapt_update ? adapt_ref_conj[15:0] : (x_valid ? x_q : 16'd0);
  assign abs_i = in_i[15] ? 16'(-in_i) : in_i;
  assign abs_q = in_q[15] ? 16'(-in_q) : in_q;

  // sample line: entry 0 is the sample at the gain read, entry k the one k samples older
  logic [31:0] line_sample [LINE_LENGTH];
  logic [8:0]  line_index [1:PD_TAPS-1];
  logic [PD_TAPS-1:1] line_valid;
  logic [8:0]  tap_index [PD_TAPS];
  logic [PD_TAPS-1:0] tap_valid;
  logic        line_shift;
  logic        update_seen;
  logic        line_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_max <= '0;
      mag_half <= '0;
      front_valid <= 1'b0;
      line_sample[0] <= '0;
    end else begin
      mag_max <= (abs_i > abs_q) ? abs_i : abs_q;
      mag_half <= (abs_i > abs_q) ? abs_q[15:1] : abs_i[15:1];
      front_valid <= adapt_update ? adapt_step : x_valid;
      line_sample[0] <= {in_i, in_q};
    end
  end

  // index min(511, floor(mag / 64)) at the gain SRAM pins of tap 0
  logic [16:0] mag;
  logic [8:0]  index_now;

  assign mag = 17'(mag_max) + 17'(mag_half);
  assign index_now = mag[16:15] != 2'b00 ? 9'd511 : mag[14:6];

  // the line moves every cycle in a burst and once per step in a pass
  assign line_shift = !adapt_update || front_valid;

  // The line is also cleared on the first edge after adapt_update falls, which
  // the servo's registered enable still lets through. A valid bit left in the
  // line would make its tap read the table again on each edge of a later table
  // access, which opens that tap's region alone.
  assign line_clear = burst_open || adapt_update != update_seen;
  assign tap_valid = {line_valid, front_valid};

  always_comb begin
    tap_index[0] = index_now;
    for (int k = 1; k < PD_TAPS; k++) begin
      tap_index[k] = line_index[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
      line_valid <= '0;
      for (int k = 1; k < PD_TAPS; k++) begin
        line_index[k] <= '0;
      end
      for (int k = 1; k < LINE_LENGTH; k++) begin
        line_sample[k] <= '0;
      end
    end else begin
      update_seen <= adapt_update;
      if (line_clear) begin
        line_valid <= '0;
        for (int k = 1; k < PD_TAPS; k++) begin
          line_index[k] <= '0;
        end
        for (int k = 1; k < LINE_LENGTH; k++) begin
          line_sample[k] <= '0;
        end
      end else if (line_shift) begin
        line_valid <= tap_valid[PD_TAPS-2:0];
        for (int k = 1; k < PD_TAPS; k++) begin
          line_index[k] <= tap_index[k-1];
        end
        for (int k = 1; k < LINE_LENGTH; k++) begin
          line_sample[k] <= line_sample[k-1];
        end
      end
    end
  end

  // error of the step, held for every tap
  logic [31:0] error_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_step <= '0;
    end else if (adapt_step) begin
      error_step <= adapt_error;
    end
  end

  // multiplier operand a of each tap: the sample as it moves into entry m + 3
  // in a burst, the step's error in a pass. The select sits ahead of this
  // register, so that the mode does not fan out into the multiplier inputs.
  logic [31:0] tap_operand [PD_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < PD_TAPS; m++) begin
        tap_operand[m] <= '0;
      end
    end else begin
      for (int m = 0; m < PD_TAPS; m++) begin
        if (adapt_update) begin
          tap_operand[m] <= adapt_step ? adapt_error : error_step;
        end else if (burst_open) begin
          tap_operand[m] <= '0;
        end else begin
          tap_operand[m] <= line_sample[m+2];
        end
      end
    end
  end

  // table decode
  logic        gain_hit;
  logic [1:0]  gain_tap;

  assign gain_tap = tbl_addr[10:9];
  assign gain_hit = tbl_req && tbl_addr[13:11] == 3'b100 && 32'(gain_tap) < PD_TAPS;

  // taps
  logic [31:0] tap_rdata [PD_TAPS];
  logic [16:0] tap_i_high [PD_TAPS];
  logic [17:0] tap_i_low [PD_TAPS];
  logic [16:0] tap_q_high [PD_TAPS];
  logic [17:0] tap_q_low [PD_TAPS];

  for (genvar m = 0; m < PD_TAPS; m++) begin : tap
    pd_tap u_tap (
      .clk         (clk_tap[m]),
      .rst_n       (rst_n),
      .update      (adapt_update),
      .mu          (cfg_mu),
      .clamp       (cfg_clamp),
      .read        (!adapt_update && tap_valid[m]),
      .step        (adapt_update && front_valid && tap_valid[m]),
      .index       (tap_index[m]),
      .operand     (tap_operand[m]),
      .ref_conj    (line_sample[m]),
      .tbl_req     (gain_hit && gain_tap == 2'(m)),
      .tbl_write   (tbl_write),
      .tbl_addr    (tbl_addr[8:0]),
      .tbl_wdata   (tbl_wdata),
      .rdata       (tap_rdata[m]),
      .prod_i_high (tap_i_high[m]),
      .prod_i_low  (tap_i_low[m]),
      .prod_q_high (tap_q_high[m]),
      .prod_q_low  (tap_q_low[m])
    );
  end

  // table read data: the addressed tap's read register, valid from the third
  // cycle after the request while tbl_addr is held. It is not registered in
  // pd because a gain access may open only the addressed tap's region.
  always_comb begin
    tbl_rdata_pd = '0;
    for (int m = 0; m < PD_TAPS; m++) begin
      if (gain_tap == 2'(m)) begin
        tbl_rdata_pd = tap_rdata[m];
      end
    end
  end

  // tap sum
  logic signed [18:0] total_i_high;
  logic signed [19:0] total_i_low;
  logic signed [18:0] total_q_high;
  logic signed [19:0] total_q_low;
  logic signed [18:0] sum_i_high;
  logic signed [19:0] sum_i_low;
  logic signed [18:0] sum_q_high;
  logic signed [19:0] sum_q_low;

  always_comb begin
    sum_i_high = '0;
    sum_i_low = '0;
    sum_q_high = '0;
    sum_q_low = '0;
    for (int m = 0; m < PD_TAPS; m++) begin
      sum_i_high += 19'(signed'(tap_i_high[m]));
      sum_i_low += 20'(signed'(tap_i_low[m]));
      sum_q_high += 19'(signed'(tap_q_high[m]));
      sum_q_low += 20'(signed'(tap_q_low[m]));
    end
  end

  // burst valid, x to y in 9 cycles
  logic [8:1] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      total_i_high <= '0;
      total_i_low <= '0;
      total_q_high <= '0;
      total_q_low <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:1], x_valid && !adapt_update};
      total_i_high <= sum_i_high;
      total_i_low <= sum_i_low;
      total_q_high <= sum_q_high;
      total_q_low <= sum_q_low;
    end
  end

  // rounding and saturation to 14 bits
  logic signed [19:0] round_i;
  logic signed [19:0] round_q;
  logic signed [13:0] sat_i;
  logic signed [13:0] sat_q;

  assign round_i = 20'(total_i_high) + 20'((21'(total_i_low) + 21'sd32768) >>> 16);
  assign round_q = 20'(total_q_high) + 20'((21'(total_q_low) + 21'sd32768) >>> 16);
  assign sat_i = round_i > 20'sd8191 ? 14'sd8191 : round_i < -20'sd8192 ? -14'sd8192 : 14'(round_i);
  assign sat_q = round_q > 20'sd8191 ? 14'sd8191 : round_q < -20'sd8192 ? -14'sd8192 : 14'(round_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= valid_pipe[8];
      y_i <= valid_pipe[8] ? sat_i : 14'd0;
      y_q <= valid_pipe[8] ? sat_q : 14'd0;
    end
  end

endmodule
