module adapt (
  input  logic        clk_adapt,
  input  logic        rst_n,

  // pass control
  input  logic        adapt_start,
  input  logic        adapt_abort,
  output logic        adapt_busy,
  output logic        ev_adapt_done,
  output logic        ev_adapt_incomplete,

  // correlation result
  input  logic [7:0]  cfg_lag_base,
  output logic        ev_lag,
  output logic [8:0]  lag,
  output logic        lag_valid,
  output logic [23:0] peak,
  output logic [11:0] pass_cycles,

  // capture reads
  output logic        adapt_read,
  output logic [8:0]  adapt_ref_addr,
  output logic [8:0]  adapt_fb_addr,
  input  logic [31:0] adapt_ref_rdata,
  input  logic [31:0] adapt_fb_rdata,

  // gain updates
  output logic        adapt_update,
  output logic        adapt_step,
  output logic [31:0] adapt_ref_conj,
  output logic [31:0] adapt_error
);

  localparam int LAGS = 32;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    CORRELATE,
    SETTLE,
    ARGMAX,
    RESULT,
    UPDATE,
    DRAIN
  } state_t;

  // A step's gain write is presented 6 cycles after the step and lands 2 edges
  // later. adapt_busy is held 2 cycles beyond that, so the servo's registered
  // enable keeps the tap regions clocked until the write is done.
  localparam logic [3:0] DRAIN_UPDATE = 4'd11;
  localparam logic [3:0] DRAIN_ABORT = 4'd7;

  logic        clk;

  assign clk = clk_adapt;

  state_t      state;
  logic [8:0]  count;
  logic        phase;
  logic        dirty;
  logic        aborted;
  logic [3:0]  drain;
  logic [11:0] elapsed;
  logic [2:0]  read_pipe;

  logic signed [22:0] acc [LAGS];
  logic signed [22:0] best;
  logic [4:0]  best_lag;
  logic        shifting;
  logic        last_read;
  logic        stop;
  logic        in_window;

  // pair reads: r(n) and z(n + B) in the correlation, r(n) and z(n + L) in the update
  assign adapt_read = state == CORRELATE || (state == UPDATE && !phase);
  assign adapt_ref_addr = count;
  assign adapt_fb_addr = count + (state == UPDATE ? lag : 9'(cfg_lag_base));
  assign last_read = adapt_read && adapt_fb_addr == 9'd511;
  assign shifting = state == CLEAR || state == ARGMAX;
  assign stop = adapt_abort && state != IDLE && state != DRAIN;

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      phase <= 1'b0;
      dirty <= 1'b0;
      aborted <= 1'b0;
      drain <= '0;
      elapsed <= '0;
      adapt_busy <= 1'b0;
      adapt_update <= 1'b0;
      ev_adapt_done <= 1'b0;
      ev_adapt_incomplete <= 1'b0;
      pass_cycles <= '0;
    end else begin
      ev_adapt_done <= 1'b0;
      ev_adapt_incomplete <= 1'b0;
      if (adapt_busy) begin
        elapsed <= elapsed + 12'd1;
      end
      phase <= !phase;

      case (state)
        IDLE: begin
          if (adapt_start) begin
            if (dirty) begin
              state <= CLEAR;
            end else begin
              state <= CORRELATE;
            end
            count <= '0;
            aborted <= 1'b0;
            elapsed <= 12'd1;
            adapt_busy <= 1'b1;
          end
        end

        // sums left over from an aborted correlation are shifted out first
        CLEAR: begin
          count <= count + 9'd1;
          if (count == 9'(LAGS - 1)) begin
            state <= CORRELATE;
            count <= '0;
            dirty <= 1'b0;
          end
        end

        CORRELATE: begin
          count <= count + 9'd1;
          dirty <= 1'b1;
          if (last_read) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          count <= '0;
          if (read_pipe == 3'd0) begin
            state <= ARGMAX;
          end
        end

        ARGMAX: begin
          count <= count + 9'd1;
          if (count == 9'(LAGS - 1)) begin
            state <= RESULT;
            dirty <= 1'b0;
          end
        end

        RESULT: begin
          count <= '0;
          phase <= 1'b0;
          if (best > 0 && !adapt_abort) begin
            state <= UPDATE;
            adapt_update <= 1'b1;
          end else begin
            state <= DRAIN;
            drain <= 4'd1;
            aborted <= adapt_abort;
          end
        end

        UPDATE: begin
          if (adapt_read) begin
            count <= count + 9'd1;
          end
          if (last_read) begin
            state <= DRAIN;
            drain <= DRAIN_UPDATE;
          end
        end

        DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd1) begin
            ev_adapt_done <= !aborted;
            ev_adapt_incomplete <= aborted;
            pass_cycles <= elapsed + 12'd1;
          end
          if (drain == 4'd0) begin
            state <= IDLE;
            adapt_busy <= 1'b0;
            adapt_update <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // abort: stop at the end of the steps already issued
      if (stop && state != RESULT) begin
        state <= DRAIN;
        aborted <= 1'b1;
        drain <= state == UPDATE ? DRAIN_ABORT : 4'd1;
      end
    end
  end

  // read data returns three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else if (stop) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], adapt_read};
    end
  end

  // correlation inputs: signs of r, and z with its sum and difference. Feedback
  // parts are stored sign-extended from 12 bits, so only bits 27:16 and 11:0 are used.
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic signed [11:0] fb_i;
  logic signed [11:0] fb_q;

  assign ref_i = adapt_ref_rdata[31:16];
  assign ref_q = adapt_ref_rdata[15:0];
  assign fb_i = adapt_fb_rdata[27:16];
  assign fb_q = adapt_fb_rdata[11:0];

  logic        sign_valid;
  logic [3:0]  sign_new;
  logic signed [12:0] z_i;
  logic signed [12:0] z_q;
  logic signed [12:0] z_sum;
  logic signed [12:0] z_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid <= 1'b0;
      sign_new <= '0;
      z_i <= '0;
      z_q <= '0;
      z_sum <= '0;
      z_diff <= '0;
    end else begin
      sign_valid <= read_pipe[2] && !adapt_update;
      sign_new <= {ref_i != 16'sd0, ref_i[15], ref_q != 16'sd0, ref_q[15]};
      z_i <= 13'(fb_i);
      z_q <= 13'(fb_q);
      z_sum <= 13'(fb_i) + 13'(fb_q);
      z_diff <= 13'(fb_i) - 13'(fb_q);
    end
  end

  // every lag sums over pairs 31 to 511 - B, so that all sums have the same
  // length. Pair 31 reaches the accumulators four cycles after its read, in
  // the cycle with count 35, and the window stays open to the last pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
    end else if (state == IDLE || shifting) begin
      in_window <= 1'b0;
    end else if (state == CORRELATE && count == 9'(LAGS + 2)) begin
      in_window <= 1'b1;
    end
  end

  // sign history: entry k holds sgn(r(n-1-k)) while r(n) is accumulated
  logic [3:0]  history [LAGS-1];
  logic [3:0]  view [LAGS];

  assign view[0] = sign_new;

  for (genvar l = 1; l < LAGS; l++) begin : g_view
    assign view[l] = history[l-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LAGS - 1; k++) begin
        history[k] <= '0;
      end
    end else if (sign_valid || shifting) begin
      history[0] <= shifting ? 4'd0 : sign_new;
      for (int k = 1; k < LAGS - 1; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // accumulators: corr(l) += sgn(r_I(n-l)) z_I(n+B) + sgn(r_Q(n-l)) z_Q(n+B),
  // and a shift towards lag 0 for the search, which also clears them
  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    logic        nonzero_i;
    logic        negative_i;
    logic        nonzero_q;
    logic        negative_q;
    logic signed [12:0] pick;
    logic        negate;
    logic signed [23:0] total;

    assign {nonzero_i, negative_i, nonzero_q, negative_q} = view[l];

    always_comb begin
      pick = '0;
      negate = 1'b0;
      if (nonzero_i && nonzero_q) begin
        pick = negative_i == negative_q ? z_sum : z_diff;
        negate = negative_i;
      end else if (nonzero_i) begin
        pick = z_i;
        negate = negative_i;
      end else if (nonzero_q) begin
        pick = z_q;
        negate = negative_q;
      end
    end

    // the carry-in of the low bit completes the two's complement negation
    assign total = {acc[l], 1'b1} + {23'(pick) ^ {23{negate}}, negate};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc[l] <= '0;
      end else if (shifting) begin
        acc[l] <= l == LAGS - 1 ? 23'sd0 : acc[(l+1)%LAGS];
      end else if (sign_valid && in_window) begin
        acc[l] <= total[23:1];
      end
    end
  end

  // search: the first largest value wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      best_lag <= '0;
    end else if (state == ARGMAX && (count == 9'd0 || acc[0] > best)) begin
      best <= acc[0];
      best_lag <= count[4:0];
    end
  end

  // correlation result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lag <= 1'b0;
      lag <= '0;
      lag_valid <= 1'b0;
      peak <= '0;
    end else begin
      ev_lag <= state == RESULT;
      if (state == RESULT) begin
        lag <= 9'(cfg_lag_base) + 9'(best_lag);
        lag_valid <= best > 0;
        peak <= 24'(best);
      end
    end
  end

  // update inputs: e = sat16(r - 16 z), conj(r) with -r_Q limited to 16 bits
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;

  assign error_i = 17'(ref_i) - 17'($signed({fb_i, 4'b0000}));
  assign error_q = 17'(ref_q) - 17'($signed({fb_q, 4'b0000}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_step <= 1'b0;
      adapt_ref_conj <= '0;
      adapt_error <= '0;
    end else begin
      adapt_step <= read_pipe[2] && adapt_update && !stop;
      if (read_pipe[2] && adapt_update) begin
        adapt_ref_conj[31:16] <= ref_i;
        adapt_ref_conj[15:0] <= ref_q == -16'sd32768 ? 16'sd32767 : 16'(-ref_q);
        adapt_error[31:16] <= error_i > 17'sd32767 ? 16'sd32767 : error_i < -17'sd32768 ? -16'sd32768 : 16'(error_i);
        adapt_error[15:0] <= error_q > 17'sd32767 ? 16'sd32767 : error_q < -17'sd32768 ? -16'sd32768 : 16'(error_q);
      end
    end
  end

endmodule
