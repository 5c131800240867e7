module inbound_tx_tb;

  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_CHIPS = MAX_SAMPLES / 30;
  localparam int HIST = 1 << 18;
  localparam int MAX_MSGS = 32;

  // register map
  localparam logic [13:0] A_ID = 14'h000;
  localparam logic [13:0] A_CTRL = 14'h001;
  localparam logic [13:0] A_STATUS = 14'h002;
  localparam logic [13:0] A_IRQ = 14'h003;
  localparam logic [13:0] A_IRQ_EN = 14'h004;
  localparam logic [13:0] A_TIME = 14'h005;
  localparam logic [13:0] A_RESP = 14'h006;
  localparam logic [13:0] A_TRIM = 14'h007;
  localparam logic [13:0] A_LOOP = 14'h008;
  localparam logic [13:0] A_SPREAD = 14'h009;
  localparam logic [13:0] A_SEED = 14'h00A;
  localparam logic [13:0] A_FB_CTRL = 14'h00B;
  localparam logic [13:0] A_CAP_OFF = 14'h00C;
  localparam logic [13:0] A_ADAPT_CTRL = 14'h00D;
  localparam logic [13:0] A_CLAMP = 14'h00E;
  localparam logic [13:0] A_CMD = 14'h00F;
  localparam logic [13:0] A_BURST_START = 14'h010;
  localparam logic [13:0] A_LAG = 14'h011;
  localparam logic [13:0] A_PEAK = 14'h012;
  localparam logic [13:0] A_CYCLES = 14'h013;
  localparam logic [13:0] A_TAPS = 14'h1000;
  localparam logic [13:0] A_GAIN = 14'h2000;
  localparam logic [13:0] A_CAP_REF = 14'h3000;
  localparam logic [13:0] A_CAP_FB = 14'h3200;

  // IRQ_STATUS bits
  localparam int I_BURST_DONE = 0;
  localparam int I_EPOCH_LATE = 1;
  localparam int I_EPOCH_DROPPED = 2;
  localparam int I_BURST_OVERLAP = 3;
  localparam int I_MSG_ERROR = 4;
  localparam int I_MSG_DISCARDED = 5;
  localparam int I_ADAPT_DONE = 6;
  localparam int I_ADAPT_INCOMPLETE = 7;
  localparam int I_FB_RECENTRE = 8;
  localparam int I_FB_LOST = 9;
  localparam int I_TIME_SYNC = 10;
  localparam int I_CAPTURE_DONE = 11;

  // STATUS bits
  localparam int S_TIME_VALID = 0;
  localparam int S_ARMED = 1;
  localparam int S_BURST_ACTIVE = 2;
  localparam int S_ADAPT_BUSY = 3;
  localparam int S_LOOP_VALID = 4;
  localparam int S_FB_LOCKED = 5;
  localparam int S_CAPTURE_VALID = 6;
  localparam int S_TABLE_BUSY = 7;
  localparam int S_MSG_OPEN = 10;

  localparam logic [1:0] K_MSG = 2'd0;
  localparam logic [1:0] K_START = 2'd1;
  localparam logic [1:0] K_LAST = 2'd2;
  localparam logic [1:0] K_EPOCH = 2'd3;

  // ports
  logic        clk_dac = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_bb = 1'b0;
  logic        rst_dac_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_bb_n = 1'b0;
  logic        time_sync = 1'b0;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_valid;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic [31:0] bb_data = '0;
  logic [1:0]  bb_kind = '0;
  logic        bb_valid = 1'b0;
  logic        bb_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  inbound_tx dut (.*);

  // run control
  string test_name = "workload";
  int errors = 0;
  int max_errors = 5;
  int seed = 1;

  function automatic void fail(string text);
    if (errors >= max_errors) begin
      return;
    end
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, dac_cycle, text);
  endfunction

  initial begin
    wait (errors >= max_errors);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  function automatic void note(string text);
    $display("INFO  %0.1f ns cycle %0d: %s", $realtime, dac_cycle, text);
  endfunction

  // clocks
  real dac_period = 8.169;
  real adc_phase = 3.1;
  bit adc_run = 1'b1;
  bit adc_skip = 1'b0;
  bit adc_extra = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", dac_period));
    forever begin
      #(dac_period / 2.0);
      clk_dac = ~clk_dac;
    end
  end

  // clk_adc keeps the clk_dac period at a set phase, and can be stopped or skip one edge
  initial begin
    forever begin
      wait (adc_run);
      @(posedge clk_dac);
      #(adc_phase);
      while (adc_run) begin
        if (adc_skip) begin
          adc_skip = 1'b0;
          #(dac_period);
        end
        // one period split in two gives one extra edge at the same phase
        if (adc_extra) begin
          adc_extra = 1'b0;
          clk_adc = 1'b1;
          #(dac_period / 4.0);
          clk_adc = 1'b0;
          #(dac_period / 4.0);
          clk_adc = 1'b1;
          #(dac_period / 4.0);
          clk_adc = 1'b0;
          #(dac_period / 4.0);
        end
        clk_adc = 1'b1;
        #(dac_period / 2.0);
        clk_adc = 1'b0;
        #(dac_period / 2.0);
      end
    end
  end

  initial begin
    forever begin
      #10.0;
      clk_bb = ~clk_bb;
    end
  end

  // time reference
  longint dac_cycle = 0;
  longint sync_cycle = 0;
  bit time_valid = 1'b0;

  always @(posedge clk_dac) begin
    dac_cycle = dac_cycle + 1;
    if (time_sync) begin
      sync_cycle = dac_cycle;
    end
  end

  function automatic logic [27:0] now_time();
    return 28'(dac_cycle - sync_cycle);
  endfunction

  function automatic longint signed diff28(logic [27:0] later, logic [27:0] earlier);
    logic [27:0] d;
    d = later - earlier;
    return longint'($signed(d));
  endfunction

  // cycle at which time t falls, taking t as the nearest such time to now
  function automatic longint cycle_of(logic [27:0] t);
    return dac_cycle + diff28(t, now_time());
  endfunction

  // fixed point helpers
  function automatic longint sat(longint v, int bits);
    longint hi;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    if (v > hi) return hi;
    if (v < -hi - 1) return -hi - 1;
    return v;
  endfunction

  function automatic int hi16(logic [31:0] w);
    return int'($signed(w[31:16]));
  endfunction

  function automatic int lo16(logic [31:0] w);
    return int'($signed(w[15:0]));
  endfunction

  // feedback parts as the pass reads them, bits 27:16 and 11:0
  function automatic int fb_re(logic [31:0] w);
    return int'($signed(w[27:16]));
  endfunction

  function automatic int fb_im(logic [31:0] w);
    return int'($signed(w[11:0]));
  endfunction

  function automatic logic [31:0] pack16(longint re, longint im);
    return {16'(re), 16'(im)};
  endfunction

  function automatic int gain_index(int xi, int xq);
    int ai;
    int aq;
    int mag;
    ai = xi < 0 ? -xi : xi;
    aq = xq < 0 ? -xq : xq;
    mag = (ai > aq) ? ai + aq / 2 : aq + ai / 2;
    mag = mag / 64;
    return mag > 511 ? 511 : mag;
  endfunction

  // bench copies of the tables
  logic [31:0] taps_mem [2048];
  bit          taps_known [2048];
  logic [31:0] gain_mem [4][512];
  bit          gain_known [4][512];
  int          pd_taps = 3;

  // register shadow
  logic [31:0] shadow [20];
  bit loop_valid = 1'b0;
  bit fb_locked = 1'b0;
  bit capture_valid = 1'b0;

  // IQ_SWAP after the last acknowledged CTRL write, the value before it, and a CTRL write in flight
  bit     swap_value = 1'b0;
  bit     swap_before = 1'b0;
  longint swap_ack_cycle = -1;
  bit     swap_write_open = 1'b0;
  bit     swap_write_value = 1'b0;

  // S and FB_PHASE in effect from the last re-centre, and those kept with the last capture
  int active_separation = 4;
  int active_fb_phase = 0;
  int captured_separation = 4;
  int captured_fb_phase = 0;

  function automatic logic [31:0] reg_mask(logic [13:0] addr);
    case (addr)
      A_CTRL: return 32'h0000_001F;
      A_IRQ_EN: return 32'h0000_0FFF;
      A_RESP: return 32'hFFFF_FFFF;
      A_TRIM: return 32'h0000_FFFF;
      A_LOOP: return 32'h0000_FFFF;
      A_SPREAD: return 32'h0000_00FF;
      A_SEED: return 32'h07FF_07FF;
      A_FB_CTRL: return 32'h0000_FFF7;
      A_CAP_OFF: return 32'h0000_FFFF;
      A_ADAPT_CTRL: return 32'h0000_FF0F;
      A_CLAMP: return 32'h0000_7FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_is_rw(logic [13:0] addr);
    return reg_mask(addr) != 0;
  endfunction

  function automatic bit reg_is_ro(logic [13:0] addr);
    return addr == A_ID || addr == A_STATUS || addr == A_TIME || addr == A_BURST_START ||
           addr == A_LAG || addr == A_PEAK || addr == A_CYCLES;
  endfunction

  function automatic void shadow_reset();
    /* verilator unroll_disable */
    for (int a = 0; a < 20; a++) begin
      shadow[a] = 32'h0;
    end
    swap_value = 1'b0;
    swap_before = 1'b0;
    swap_ack_cycle = -1;
    shadow[A_FB_CTRL] = 32'h0000_0424;
    loop_valid = 1'b0;
    capture_valid = 1'b0;
    active_separation = 4;
    active_fb_phase = 0;
    captured_separation = 4;
    captured_fb_phase = 0;
  endfunction

  function automatic int separation_of(logic [31:0] fb_ctrl);
    int s;
    s = int'(fb_ctrl[2:0]);
    return (s < 2 || s > 6) ? 4 : s;
  endfunction

  function automatic void recentred();
    active_separation = separation_of(shadow[A_FB_CTRL]);
    active_fb_phase = int'(shadow[A_FB_CTRL][15:12]);
  endfunction

  // capture latency L in sixteenths, from the values kept with the capture
  function automatic int capture_latency();
    return 16 * (captured_separation + 2) - captured_fb_phase;
  endfunction

  // FB_PHASE for the present clk_adc phase, rounded to the nearest sixteenth
  function automatic logic [3:0] fb_phase_now();
    return 4'($rtoi(16.0 * adc_phase / dac_period + 0.5));
  endfunction

  function automatic logic [31:0] fb_ctrl_word(logic [11:0] low);
    return {16'h0, fb_phase_now(), low};
  endfunction

  // expected IRQ_STATUS events since the last check
  logic [11:0] irq_expect = '0;
  logic [11:0] irq_free = '0;

  function automatic void expect_irq(int bit_index);
    irq_expect[bit_index] = 1'b1;
  endfunction

  // messages known to the bench
  logic [31:0] msg_words [MAX_MSGS][128];
  int          msg_len [MAX_MSGS];
  int          msg_count = 0;
  bit          msg_open = 1'b0;
  logic [27:0] last_t1;
  int          last_f;
  int          longest_pass = 0;

  // the next pass checked against its schedule, with 32 cycles more after a pass cut before its update
  bit          cycles_exact = 1'b1;
  int          cycles_extra = 0;

  typedef struct {
    int id;
    int state;
  } queued_t;

  localparam int Q_WAITING = 0;
  localparam int Q_ARMED = 1;
  localparam int Q_SENDING = 2;

  queued_t framer_queue [$];

  // scheduled bursts, oldest first
  typedef struct {
    longint first;
    logic [27:0] t1;
    int     len;
    int     id;
    int     f;
    bit     cancel;
    bit     deferred;
  } burst_t;

  burst_t sched [$];

  // expected samples of the burst being sent
  int          chip_i [MAX_CHIPS];
  int          chip_q [MAX_CHIPS];
  logic [31:0] exp_x [MAX_SAMPLES];
  logic [27:0] exp_dac [MAX_SAMPLES];
  logic [27:0] seen_dac [MAX_SAMPLES];
  int          cur_len = 0;
  longint      cur_first = 0;
  bit          cur_swap = 1'b0;
  bit          cur_swap_open = 1'b0;
  int          cur_cap_offset = 0;
  bit          cur_cap_en = 1'b0;
  bit          cur_deferred = 1'b0;
  bit          bursts_checked = 1'b1;
  int          bursts_done = 0;
  int          gap_cycles = 0;

  // captured pairs as the bench predicts them, and the capture latency found
  logic [31:0] cap_ref [512];
  logic [31:0] cap_fb [512];
  bit          cap_known = 1'b0;
  int          fb_latency = -1;
  bit          fb_steady = 1'b0;
  bit          adapt_auto_model = 1'b1;
  int          passes_modelled = 0;
  bit          pass_expected = 1'b0;
  logic [31:0] pass_lag;
  logic [31:0] pass_peak;

  // ADC port history, indexed by the clk_dac cycle of the sampling clk_adc edge
  logic [24:0] adc_hist [HIST];
  logic [27:0] dac_hist [HIST];

  // spreading and chip map
  function automatic int make_chips(int id, int sf, logic [31:0] code_seed);
    logic [10:0] reg_i;
    logic [10:0] reg_q;
    logic fb_i;
    logic fb_q;
    int n;
    int b;
    logic data_bit;
    reg_i = code_seed[10:0];
    reg_q = code_seed[26:16];
    n = 32 * msg_len[id] * sf;
    if (n + 8 > MAX_CHIPS) begin
      fail($sformatf("bench: burst of %0d chips exceeds the bench's buffer", n));
      return 0;
    end
    for (int c = 0; c < n; c++) begin
      b = c / sf;
      data_bit = msg_words[id][b / 32][31 - (b % 32)];
      chip_i[c] = (data_bit ^ reg_i[10]) ? -1 : 1;
      chip_q[c] = (data_bit ^ reg_q[10]) ? -1 : 1;
      fb_i = reg_i[10] ^ reg_i[9] ^ reg_i[8] ^ reg_i[7] ^ reg_i[6] ^ reg_i[0];
      fb_q = reg_q[10] ^ reg_q[8] ^ reg_q[7] ^ reg_q[4] ^ reg_q[3] ^ reg_q[2] ^ reg_q[1] ^ reg_q[0];
      reg_i = {reg_i[9:0], fb_i};
      reg_q = {reg_q[9:0], fb_q};
    end
    return n;
  endfunction

  function automatic int tap(int phase, int k);
    int a;
    a = 4 * phase + k / 2;
    if (!taps_known[a]) begin
      fail($sformatf("bench: burst uses interpolator word 0x%0h, never loaded", a));
    end
    return (k % 2) ? hi16(taps_mem[a]) : lo16(taps_mem[a]);
  endfunction

  // interpolator output into exp_x
  function automatic int make_x(int n, int f);
    int len;
    longint acc_i;
    longint acc_q;
    int c;
    int p;
    int h;
    len = (n + 7) * 30;
    for (int j = 0; j < len; j++) begin
      c = j / 30;
      p = (j % 30) * 16 + f;
      acc_i = 0;
      acc_q = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        if (c - k >= 0 && c - k < n) begin
          h = tap(p, k);
          acc_i += chip_i[c - k] * h;
          acc_q += chip_q[c - k] * h;
        end
      end
      exp_x[j] = pack16(sat(acc_i, 16), sat(acc_q, 16));
    end
    return len;
  endfunction

  // predistorter output into exp_dac
  function automatic void make_dac(int len);
    longint acc_i;
    longint acc_q;
    int xi;
    int xq;
    int gi;
    int gq;
    int idx;
    for (int j = 0; j < len; j++) begin
      acc_i = 0;
      acc_q = 0;
      for (int m = 0; m < pd_taps; m++) begin
        if (j - m >= 0) begin
          xi = hi16(exp_x[j - m]);
          xq = lo16(exp_x[j - m]);
          idx = gain_index(xi, xq);
          if (!gain_known[m][idx]) begin
            fail($sformatf("bench: burst uses gain %0d of tap %0d, never loaded", idx, m));
          end
          gi = hi16(gain_mem[m][idx]);
          gq = lo16(gain_mem[m][idx]);
          acc_i += longint'(xi) * gi - longint'(xq) * gq;
          acc_q += longint'(xi) * gq + longint'(xq) * gi;
        end
      end
      exp_dac[j] = {14'(sat((acc_i + 32768) >>> 16, 14)), 14'(sat((acc_q + 32768) >>> 16, 14))};
    end
  endfunction

  // predistorter sample as the DAC port shows it
  function automatic logic [27:0] port_order(logic [27:0] sample, bit swap);
    return swap ? {sample[13:0], sample[27:14]} : sample;
  endfunction

  function automatic int burst_samples(int id);
    return (32 * msg_len[id] * (int'(shadow[A_SPREAD][7:0]) + 1) + 7) * 30;
  endfunction

  // bench model of the correlation step on cap_ref and cap_fb
  function automatic bit model_corr(output logic [31:0] lag_word, output logic [31:0] peak_word);
    longint corr [32];
    longint best;
    int best_l;
    int base;
    int ri;
    int rq;
    int zi;
    int zq;
    base = int'(shadow[A_ADAPT_CTRL][15:8]);
    best = 0;
    best_l = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < 32; l++) begin
      corr[l] = 0;
      for (int n = 0; n < 512; n++) begin
        if (n >= 31 && n + base <= 511) begin
          ri = hi16(cap_ref[n - l]);
          rq = lo16(cap_ref[n - l]);
          zi = fb_re(cap_fb[n + base]);
          zq = fb_im(cap_fb[n + base]);
          corr[l] += (ri > 0 ? zi : (ri < 0 ? -zi : 0)) + (rq > 0 ? zq : (rq < 0 ? -zq : 0));
        end
      end
      if (l == 0 || corr[l] > best) begin
        best = corr[l];
        best_l = l;
      end
    end
    lag_word = {1'b1, 22'b0, 9'(base + best_l)};
    peak_word = 32'(best);
    if (best <= 0) begin
      lag_word[31] = 1'b0;
    end
    return best > 0;
  endfunction

  // bench model of the updates of pair n at lag
  function automatic void model_update(int n, int lag);
    int mu;
    int clamp;
    longint ei;
    longint eq;
    longint bi;
    longint bq;
    longint qi;
    longint qq;
    longint di;
    longint dq;
    int idx;
    longint gi;
    longint gq;
    mu = int'(shadow[A_ADAPT_CTRL][3:0]);
    clamp = int'(shadow[A_CLAMP][14:0]);
    for (int m = 0; m < pd_taps; m++) begin
      if (n - m >= 0 && n + lag <= 511) begin
        ei = sat(longint'(hi16(cap_ref[n])) - 16 * longint'(fb_re(cap_fb[n + lag])), 16);
        eq = sat(longint'(lo16(cap_ref[n])) - 16 * longint'(fb_im(cap_fb[n + lag])), 16);
        bi = hi16(cap_ref[n - m]);
        bq = sat(-longint'(lo16(cap_ref[n - m])), 16);
        qi = ei * bi - eq * bq;
        qq = ei * bq + eq * bi;
        di = (qi + (longint'(1) <<< (13 + mu))) >>> (14 + mu);
        dq = (qq + (longint'(1) <<< (13 + mu))) >>> (14 + mu);
        idx = gain_index(hi16(cap_ref[n - m]), lo16(cap_ref[n - m]));
        if (!gain_known[m][idx]) begin
          fail($sformatf("bench: pass updates gain %0d of tap %0d, never loaded", idx, m));
        end
        gi = longint'(hi16(gain_mem[m][idx])) + di;
        gq = longint'(lo16(gain_mem[m][idx])) + dq;
        gi = gi > clamp ? clamp : (gi < -clamp ? -clamp : gi);
        gq = gq > clamp ? clamp : (gq < -clamp ? -clamp : gq);
        gain_mem[m][idx] = pack16(gi, gq);
      end
    end
  endfunction

  // a whole pass on the bench copies
  function automatic bit model_pass(output logic [31:0] lag_word, output logic [31:0] peak_word);
    if (!model_corr(lag_word, peak_word)) begin
      return 1'b0;
    end
    for (int n = 0; n < 512; n++) begin
      model_update(n, int'(lag_word[8:0]));
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] loop_delay_of(int lag);
    return 16'(16 * (lag - 10) - capture_latency());
  endfunction

  // capture contents predicted from the burst just sent and the ADC history
  function automatic void predict_capture();
    longint c;
    logic [24:0] h;
    for (int n = 0; n < 512; n++) begin
      cap_ref[n] = exp_x[cur_cap_offset + n];
      c = cur_first + cur_cap_offset + n - 10 - fb_latency;
      h = adc_hist[int'(c % HIST)];
      cap_fb[n] = h[24] ? {{4{h[23]}}, h[23:12], {4{h[11]}}, h[11:0]} : 32'h0;
    end
    cap_known = 1'b1;
  endfunction

  // burst bookkeeping, run on the first and after the last sample
  function automatic void burst_begin();
    int n;
    burst_t b;
    b = sched[0];
    n = make_chips(b.id, int'(shadow[A_SPREAD][7:0]) + 1, shadow[A_SEED]);
    cur_len = make_x(n, b.f);
    if (cur_len != b.len) begin
      fail($sformatf("bench: burst length %0d, scheduled %0d", cur_len, b.len));
    end
    make_dac(cur_len);
    cur_first = b.first;
    cur_cap_offset = int'(shadow[A_CAP_OFF][15:0]);

    // a CTRL write that changes IQ_SWAP between its request and its acknowledge may or may not
    // reach this burst, so the first sample that tells them apart decides for the whole burst
    cur_swap = swap_value;
    cur_swap_open = (swap_write_open && swap_write_value != swap_value) ||
                    (swap_ack_cycle >= cur_first && swap_before != swap_value);
    cur_cap_en = shadow[A_CTRL][2];
    cur_deferred = b.deferred;
    for (int q = 0; q < framer_queue.size(); q++) begin
      if (framer_queue[q].id == b.id && framer_queue[q].state == Q_ARMED) begin
        framer_queue[q].state = Q_SENDING;
      end
    end
    if (cur_cap_en) begin
      capture_valid = 1'b0;
      captured_separation = active_separation;
      captured_fb_phase = active_fb_phase;
    end
  endfunction

  function automatic void burst_end();
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    for (int q = 0; q < framer_queue.size(); q++) begin
      if (framer_queue[q].state == Q_SENDING) begin
        framer_queue.delete(q);
        break;
      end
    end
    expect_irq(I_BURST_DONE);
    bursts_done++;
    if (cur_cap_en && cur_cap_offset + 512 <= cur_len && fb_steady) begin
      expect_irq(I_CAPTURE_DONE);
      capture_valid = 1'b1;
      if (fb_latency >= 0) begin
        predict_capture();
      end else begin
        cap_known = 1'b0;
      end
      if (shadow[A_CTRL][3] && adapt_auto_model) begin
        if (!cap_known) begin
          fail("bench: automatic pass before the capture latency is known");
        end
        if (model_pass(lag_word, peak_word)) begin
          shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
          loop_valid = 1'b1;
        end
        pass_lag = lag_word;
        pass_peak = peak_word;
        passes_modelled++;
        pass_expected = 1'b1;
        expect_irq(I_ADAPT_DONE);
      end
    end
  endfunction

  // DAC port check, at mid-cycle after edge dac_cycle
  bit dac_check = 1'b0;
  longint dac_grace_until = -1;
  bit flush_at_grace = 1'b0;

  always @(negedge clk_dac) begin
    logic exp_valid;
    logic [27:0] expected;
    logic [27:0] seen;
    int j;
    seen = {dac_i, dac_q};
    dac_hist[int'(dac_cycle % HIST)] = dac_valid ? seen : 28'h0;
    if (dac_check) begin
      exp_valid = 1'b0;
      expected = 28'h0;

      // bursts cancelled by an overlap fall due without output
      for (int b = 0; b < sched.size(); b++) begin
        if (sched[b].cancel && sched[b].first - 20 <= dac_cycle) begin
          for (int q = 0; q < framer_queue.size(); q++) begin
            if (framer_queue[q].id == sched[b].id && framer_queue[q].state == Q_ARMED) begin
              framer_queue[q].state = Q_WAITING;
            end
          end
          expect_irq(I_BURST_OVERLAP);
          sched.delete(b);
          b--;
        end
      end

      if (sched.size() > 0 && sched[0].first <= dac_cycle) begin
        if (sched[0].cancel) begin
          fail("bench: a cancelled burst reached the head of the schedule");
        end
        j = int'(dac_cycle - sched[0].first);
        if (j == 0) begin
          burst_begin();
        end
        exp_valid = 1'b1;
        if (cur_swap_open && dac_valid && dac_cycle > dac_grace_until &&
            port_order(exp_dac[j], 1'b0) != port_order(exp_dac[j], 1'b1)) begin
          if (seen == port_order(exp_dac[j], !cur_swap)) begin
            cur_swap = !cur_swap;
          end
          cur_swap_open = 1'b0;
        end
        expected = port_order(exp_dac[j], cur_swap);
        seen_dac[j] = seen;
        if (!dac_valid) begin
          gap_cycles++;
        end
      end

      if (flush_at_grace && dac_cycle > dac_grace_until) begin
        flush_at_grace = 1'b0;
        sched.delete();
        exp_valid = 1'b0;
        expected = 28'h0;
      end

      if (dac_cycle <= dac_grace_until) begin
        // a reset is taking effect: the old sample or zero
        if (dac_valid || seen != 0) begin
          if (!exp_valid || !dac_valid || (seen != expected && !cur_deferred)) begin
            fail($sformatf("DAC port during reset: valid %b i %0d q %0d", dac_valid,
                           $signed(dac_i), $signed(dac_q)));
          end
        end
      end else if (dac_valid !== exp_valid) begin
        fail($sformatf("dac_valid %b, expected %b (burst sample %0d)", dac_valid, exp_valid,
                       exp_valid ? j : -1));
      end else if (exp_valid && !cur_deferred && seen !== expected) begin
        fail($sformatf("burst sample %0d: dac_i %0d dac_q %0d, expected %0d %0d", j,
                       $signed(dac_i), $signed(dac_q), $signed(expected[27:14]),
                       $signed(expected[13:0])));
      end else if (!exp_valid && seen !== 28'h0) begin
        fail($sformatf("DAC data %h with dac_valid low", seen));
      end

      // a burst cut by rst_dac_n does not end normally
      if (exp_valid && sched.size() > 0 && j == sched[0].len - 1 && !flush_at_grace) begin
        burst_end();
        sched.delete(0);
      end
    end
  end

  // ADC port: loopback of the DAC samples and history of what the port shows
  bit loopback = 1'b0;
  bit board_swap = 1'b0;
  bit valid_drops = 1'b0;
  int adc_edges = 0;
  int loop_cycles = 3;
  logic [27:0] loop_pipe [16];

  always @(posedge clk_adc) begin
    adc_hist[int'(dac_cycle % HIST)] = adc_valid ? {1'b1, adc_i, adc_q} : 25'h0;
  end

  always @(negedge clk_adc) begin
    logic [27:0] d;
    /* verilator unroll_disable */
    for (int k = 15; k > 0; k--) begin
      loop_pipe[k] = loop_pipe[k - 1];
    end
    // the sample of the last whole clk_dac cycle, so that every phase reads a settled entry
    loop_pipe[0] = dac_hist[int'((dac_cycle - 1) % HIST)];
    adc_edges++;
    if (loopback) begin
      d = port_order(loop_pipe[loop_cycles], board_swap);
      adc_i = d[27:16];
      adc_q = d[13:2];
      adc_valid = !(valid_drops && adc_edges % 37 == 5);
    end
  end

  // register port
  bit reg_check = 1'b0;
  bit reg_seen_req = 1'b0;
  bit ack_open = 1'b0;
  logic [31:0] ack_rdata;
  logic ack_error;

  // reg_req as the clk_bb edge saw it; the host changes it only at falling edges
  bit req_at_edge = 1'b0;

  // clk_bb edges since rst_dac_n was asserted
  int dac_reset_edges = 0;

  always @(posedge clk_bb) begin
    req_at_edge = reg_req;
    if (!rst_dac_n) begin
      dac_reset_edges++;
    end else begin
      dac_reset_edges = 0;
    end
  end

  always @(negedge clk_bb) begin
    if (reg_check) begin
      if (!rst_bb_n) begin
        if (reg_ack || reg_error || reg_rdata != 0 || reg_irq || bb_ready) begin
          fail($sformatf("rst_bb_n asserted: reg_ack %b reg_error %b reg_rdata %h reg_irq %b bb_ready %b",
                         reg_ack, reg_error, reg_rdata, reg_irq, bb_ready));
        end
        ack_open = 1'b0;
      end else begin
        // the next edge would be the fifth after the assertion
        if (dac_reset_edges >= 4 && bb_ready) begin
          fail($sformatf("bb_ready high %0d clk_bb edges after rst_dac_n was asserted", dac_reset_edges + 1));
        end
        if (!reg_ack && (reg_error || reg_rdata != 0)) begin
          fail($sformatf("reg_error %b reg_rdata %h while reg_ack is low", reg_error, reg_rdata));
        end
        if (reg_ack && !ack_open) begin
          if (!req_at_edge) begin
            fail("reg_ack raised without a request");
          end
          ack_open = 1'b1;
          ack_rdata = reg_rdata;
          ack_error = reg_error;
        end else if (reg_ack) begin
          if (reg_rdata !== ack_rdata || reg_error !== ack_error) begin
            fail("reg_rdata or reg_error changed while reg_ack is high");
          end
        end else if (ack_open) begin
          if (req_at_edge) begin
            fail("reg_ack fell while reg_req is high");
          end
          ack_open = 1'b0;
        end
      end
    end
  end

  longint acc_start_cycle;
  longint acc_end_cycle;
  int reg_timeout = 4000;

  bit reg_aborted = 1'b0;
  int side_done = 0;

  // one process performs every access, so that the many callers stay small
  int          call_count = 0;
  int          call_served = 0;
  bit          call_write;
  logic [13:0] call_addr;
  logic [31:0] call_wdata;
  bit          call_at_once;
  logic [31:0] call_rdata;
  logic        call_error;

  task automatic reg_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit at_once = 1'b0);
    call_write = write;
    call_addr = addr;
    call_wdata = wdata;
    call_at_once = at_once;
    call_count++;
    wait (call_served == call_count);
    rdata = call_rdata;
    error = call_error;
  endtask

  initial begin
    forever begin
      wait (call_served != call_count);
      reg_perform(call_write, call_addr, call_wdata, call_rdata, call_error, call_at_once);
      if (call_write && !call_error && !reg_aborted) begin
        track_write(call_addr, call_wdata);
      end
      call_served = call_count;
    end
  end

  task automatic reg_perform(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error, input bit at_once);
    int waited;
    if (!at_once) begin
      @(negedge clk_bb);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_aborted = 1'b0;
    acc_start_cycle = dac_cycle;
    if (write && addr == A_CTRL) begin
      swap_write_open = 1'b1;
      swap_write_value = wdata[4];
    end
    waited = 0;
    rdata = 32'h0;
    error = 1'b0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (!rst_bb_n) begin
        reg_aborted = 1'b1;
        reg_req = 1'b0;
        swap_write_open = 1'b0;
        return;
      end
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of 0x%h", write ? "write" : "read", addr));
        break;
      end
    end while (!reg_ack);
    acc_end_cycle = dac_cycle;
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    if (swap_write_open && !error) begin
      swap_before = swap_value;
      swap_value = swap_write_value;
      swap_ack_cycle = acc_end_cycle;
    end
    swap_write_open = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (!rst_bb_n) begin
        return;
      end
      if (waited > 200) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end while (reg_ack);
    if (write && rdata != 0) begin
      fail($sformatf("reg_rdata %h on a write to 0x%h", rdata, addr));
    end
    if (error && rdata != 0) begin
      fail($sformatf("reg_rdata %h with reg_error at 0x%h", rdata, addr));
    end
  endtask

  task automatic wr(input logic [13:0] addr, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, addr, data, rdata, error, at_once);
    if (error && !reg_aborted) begin
      fail($sformatf("reg_error on write of %h to 0x%h", data, addr));
    end
  endtask

  // bench copies follow every write that the design accepted
  function automatic void track_write(logic [13:0] addr, logic [31:0] data);
    if (addr < 20) begin
      shadow[addr] = data & reg_mask(addr);
    end
    if (addr >= A_TAPS && addr < A_TAPS + 2048) begin
      taps_mem[addr - A_TAPS] = data;
      taps_known[addr - A_TAPS] = 1'b1;
    end
    if (addr >= A_GAIN && addr < A_GAIN + 2048) begin
      gain_mem[(addr - A_GAIN) / 512][(addr - A_GAIN) % 512] = data;
      gain_known[(addr - A_GAIN) / 512][(addr - A_GAIN) % 512] = 1'b1;
    end
    if (addr == A_CTRL && data[1] == 1'b0) begin
      fb_locked = 1'b0;
    end
  endfunction

  task automatic rd(input logic [13:0] addr, output logic [31:0] data, input bit at_once = 1'b0);
    logic error;
    reg_access(1'b0, addr, 32'h0, data, error, at_once);
    if (error) begin
      fail($sformatf("reg_error on read of 0x%h", addr));
    end
  endtask

  task automatic rd_check(input logic [13:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%h %s: %h, expected %h", addr, what, data, expected));
    end
  endtask

  task automatic access_error(input bit write, input logic [13:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    reg_access(write, addr, wdata, rdata, error);
    if (!error) begin
      fail($sformatf("no reg_error on %s of 0x%h", write ? "write" : "read", addr));
    end
  endtask

  function automatic logic [31:0] status_expect();
    logic [31:0] s;
    int halves;
    bit open;
    s = 32'h0;
    s[S_TIME_VALID] = time_valid;
    s[S_LOOP_VALID] = loop_valid;
    s[S_FB_LOCKED] = fb_locked;
    s[S_CAPTURE_VALID] = capture_valid;
    foreach (sched[b]) begin
      if (!sched[b].cancel && sched[b].first > dac_cycle) begin
        s[S_ARMED] = 1'b1;
      end
      if (!sched[b].cancel && sched[b].first <= dac_cycle) begin
        s[S_BURST_ACTIVE] = 1'b1;
      end
    end
    halves = framer_queue.size();
    s[9:8] = 2'(halves);
    s[S_MSG_OPEN] = msg_open;
    return s;
  endfunction

  // STATUS at a quiet moment, with bits in ignore left out
  task automatic check_status(input logic [31:0] ignore = 32'h0);
    logic [31:0] data;
    logic [31:0] expected;
    rd(A_STATUS, data);
    expected = status_expect();
    if ((data & ~ignore) !== (expected & ~ignore)) begin
      fail($sformatf("STATUS %h, expected %h (ignoring %h)", data, expected, ignore));
    end
  endtask

  // IRQ_STATUS at a quiet moment, then cleared; reg_irq follows it
  task automatic check_irq(input logic [11:0] ignore = 12'h0);
    logic [31:0] data;
    logic [11:0] mask;
    bit irq_line;
    mask = ~(ignore | irq_free);
    rd(A_IRQ, data);
    irq_line = reg_irq;
    if ((data[11:0] & mask) !== (irq_expect & mask) || data[31:12] != 0) begin
      fail($sformatf("IRQ_STATUS %h, expected %h (ignoring %h)", data, irq_expect, ~mask));
    end
    if (irq_line !== |(data[11:0] & shadow[A_IRQ_EN][11:0])) begin
      fail($sformatf("reg_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq_line, data,
                     shadow[A_IRQ_EN]));
    end
    irq_expect = '0;
    if (data != 0) begin
      wr(A_IRQ, data);
      repeat (8) @(negedge clk_bb);
      if (reg_irq !== 1'b0) begin
        fail("reg_irq still high after IRQ_STATUS was cleared");
      end
    end
  endtask

  // stream port
  int stream_timeout = 20000;
  longint last_transfer_cycle;

  int          word_count = 0;
  int          word_served = 0;
  logic [1:0]  word_kind;
  logic [31:0] word_data;

  task automatic send_word(input logic [1:0] kind, input logic [31:0] data);
    word_kind = kind;
    word_data = data;
    word_count++;
    wait (word_served == word_count);
  endtask

  initial begin
    forever begin
      wait (word_served != word_count);
      word_perform(word_kind, word_data);
      word_served = word_count;
    end
  end

  task automatic word_perform(input logic [1:0] kind, input logic [31:0] data);
    bit taken;
    int waited;
    @(negedge clk_bb);
    bb_valid = 1'b1;
    bb_kind = kind;
    bb_data = data;
    waited = 0;
    forever begin
      taken = bb_ready;
      @(negedge clk_bb);
      if (!rst_bb_n) begin
        bb_valid = 1'b0;
        return;
      end
      if (taken) begin
        break;
      end
      waited++;
      if (waited > stream_timeout) begin
        fail("bb_ready stays low");
        break;
      end
    end
    last_transfer_cycle = dac_cycle;
    bb_valid = 1'b0;
    bb_kind = 2'd0;
    bb_data = 32'h0;
  endtask

  function automatic int new_message(int words, int pattern);
    int id;
    id = msg_count % MAX_MSGS;
    msg_count++;
    msg_len[id] = words;
    for (int w = 0; w < words; w++) begin
      msg_words[id][w] = 32'h9E3779B9 * (pattern * 131 + w + 1) ^ (pattern << 24);
    end
    return id;
  endfunction

  // a whole message; the bench queue takes it once the framer can have stored it
  task automatic send_message(input int id, input bit accepted = 1'b1);
    for (int w = 0; w < msg_len[id]; w++) begin
      send_word(w == 0 ? K_START : (w == msg_len[id] - 1 ? K_LAST : K_MSG), msg_words[id][w]);
    end
    if (accepted) begin
      framer_queue.push_back('{id: id, state: Q_WAITING});
    end
    repeat (40) @(negedge clk_dac);
  endtask

  // epoch bookkeeping; the epoch is taken within take_window cycles of its transfer
  int take_window = 26;

  function automatic logic [31:0] path_delay();
    logic [31:0] p;
    p = {{16{shadow[A_TRIM][15]}}, shadow[A_TRIM][15:0]};
    if (loop_valid) begin
      p = p + {{16{shadow[A_LOOP][15]}}, shadow[A_LOOP][15:0]};
    end
    return p;
  endfunction

  // epoch for a first sample at cycle first with phase offset f
  function automatic logic [31:0] epoch_for(longint first, int f);
    logic [27:0] t1;
    logic [31:0] a;
    t1 = 28'(first - sync_cycle);
    a = {t1 + 28'd120, 4'h0} - 32'(f);
    return a - shadow[A_RESP] + path_delay();
  endfunction

  // predicts the outcome of an epoch transferred at transfer_cycle
  task automatic model_epoch(input logic [31:0] e, input longint transfer_cycle, input bit deferred = 1'b0);
    logic [31:0] a;
    logic [27:0] t1;
    int f;
    longint first;
    longint lead_min;
    longint lead_max;
    int waiting;
    int len;
    bit armed;
    longint prev_last;
    a = e + shadow[A_RESP] - path_delay();
    t1 = a[31:4] + (a[3:0] != 0 ? 28'd1 : 28'd0) - 28'd120;
    f = a[3:0] == 0 ? 0 : 16 - int'(a[3:0]);
    first = sync_cycle + 28'(t1);
    if (time_valid) begin
      first = transfer_cycle + diff28(t1, 28'(transfer_cycle - sync_cycle));
    end
    lead_max = first - transfer_cycle;
    lead_min = lead_max - take_window;
    armed = 1'b0;
    foreach (sched[b]) begin
      if (!sched[b].cancel && sched[b].first > transfer_cycle) begin
        armed = 1'b1;
      end
    end
    waiting = -1;
    for (int q = 0; q < framer_queue.size(); q++) begin
      if (framer_queue[q].state == Q_WAITING && waiting < 0) begin
        waiting = q;
      end
    end
    if (!shadow[A_CTRL][0] || !time_valid) begin
      expect_irq(I_EPOCH_LATE);
      note("epoch expected late (TX_EN or TIME_VALID low)");
    end else if (lead_max < 64) begin
      expect_irq(I_EPOCH_LATE);
      note($sformatf("epoch expected late, t1 %0d cycles after its transfer", lead_max));
    end else if (lead_min < 64) begin
      fail("bench: epoch timing too close to the late limit");
    end else if (waiting < 0 || armed) begin
      expect_irq(I_EPOCH_DROPPED);
      note("epoch expected dropped");
    end else begin
      len = burst_samples(framer_queue[waiting].id);
      framer_queue[waiting].state = Q_ARMED;
      sched.push_back('{first: first, t1: t1, len: len, id: framer_queue[waiting].id, f: f, cancel: 1'b0,
                        deferred: deferred});
      note($sformatf("burst armed: t1 %0d f %0d, %0d samples from cycle %0d", t1, f, len, first));
      last_t1 = t1;
      last_f = f;
      // due at t1 - 20, while the previous burst is active up to two cycles after its last sample
      if (sched.size() > 1) begin
        prev_last = sched[sched.size() - 2].first + sched[sched.size() - 2].len - 1;
        if (first - 20 <= prev_last + 1) begin
          sched[sched.size() - 1].cancel = 1'b1;
          note("burst expected to be cancelled by overlap");
        end else if (first - 20 < prev_last + 3) begin
          fail("bench: armed burst falls due within a cycle of the previous burst's end");
        end
      end
    end
  endtask

  task automatic send_epoch(input logic [31:0] e, input bit deferred = 1'b0);
    send_word(K_EPOCH, e);
    model_epoch(e, last_transfer_cycle, deferred);
    wait_cycles(take_window);
  endtask

  // a burst of message id, first sample lead cycles after the epoch is sent
  task automatic burst_after(input int lead, input int f = 0, input bit deferred = 1'b0);
    longint first;
    first = dac_cycle + lead;
    send_epoch(epoch_for(first, f), deferred);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_dac);
  endtask

  task automatic wait_bursts_done(input int timeout = 400000);
    int waited;
    waited = 0;
    while (sched.size() > 0) begin
      @(negedge clk_dac);
      waited++;
      if (waited > timeout) begin
        fail("scheduled burst never finished");
        break;
      end
    end
  endtask

  task automatic do_time_sync();
    @(negedge clk_dac);
    time_sync = 1'b1;
    @(negedge clk_dac);
    time_sync = 1'b0;
    time_valid = 1'b1;
    expect_irq(I_TIME_SYNC);
    foreach (sched[b]) begin
      if (sched[b].first > dac_cycle) begin
        sched[b].first = sync_cycle + longint'(sched[b].t1);
      end
    end
  endtask

  // resets
  task automatic dac_reset(input int cycles = 6);
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    dac_grace_until = dac_cycle + 2;
    flush_at_grace = 1'b1;
    framer_queue.delete();
    shadow_reset();
    time_valid = 1'b0;
    fb_locked = 1'b0;
    fb_steady = 1'b0;
    msg_open = 1'b0;
    repeat (cycles) @(negedge clk_dac);
    rst_dac_n = 1'b1;
    irq_expect = '0;
    irq_free = '0;
  endtask

  task automatic bb_reset(input int cycles = 4);
    @(negedge clk_bb);
    #3.0;
    rst_bb_n = 1'b0;
    reg_req = 1'b0;
    bb_valid = 1'b0;
    repeat (cycles) @(negedge clk_bb);
    rst_bb_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!bb_ready) begin
      @(negedge clk_bb);
      waited++;
      if (waited > 200) begin
        fail("bb_ready does not rise after reset");
        break;
      end
    end
  endtask

  task automatic reset_all();
    rst_dac_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_bb_n = 1'b0;
    shadow_reset();
    repeat (6) @(negedge clk_dac);
    dac_check = 1'b1;
    repeat (4) @(negedge clk_bb);
    reg_check = 1'b1;
    repeat (4) @(negedge clk_bb);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_bb);
    rst_bb_n = 1'b1;
    wait_ready();
  endtask

  // the vectors of one model case
  logic [31:0] v_params [16];
  logic [31:0] v_msg [128];
  logic [31:0] v_taps [2048];
  logic [31:0] v_gain [2048];
  logic [31:0] v_x [MAX_SAMPLES];
  logic [27:0] v_dac [MAX_SAMPLES];
  logic [31:0] v_cap_ref [512];
  logic [31:0] v_cap_fb [512];
  logic [31:0] v_gain_out [2048];
  logic [31:0] v_adapt [4];
  string case_name;

  task automatic load_case(input string name, input bit adaptation = 1'b0);
    string dir;
    int len;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    v_params[10] = 32'hFFFF_FFFF;
    v_gain[2047] = 32'hDEAD_0003;
    $readmemh({dir, "params.hex"}, v_params);
    $readmemh({dir, "gain_in.hex"}, v_gain);
    if (v_params[10] == 32'hFFFF_FFFF || v_gain[2047] == 32'hDEAD_0003) begin
      fail($sformatf("case %s: params.hex or gain_in.hex missing", name));
    end
    if (adaptation) begin
      v_cap_ref[511] = 32'hDEAD_0006;
      v_cap_fb[511] = 32'hDEAD_0007;
      v_gain_out[2047] = 32'hDEAD_0008;
      v_adapt[1] = 32'hDEAD_0009;
      $readmemh({dir, "cap_ref.hex"}, v_cap_ref);
      $readmemh({dir, "cap_fb.hex"}, v_cap_fb);
      $readmemh({dir, $sformatf("gain_out_pd%0d.hex", pd_taps)}, v_gain_out);
      $readmemh({dir, $sformatf("adapt_pd%0d.hex", pd_taps)}, v_adapt);
      if (v_cap_ref[511] == 32'hDEAD_0006 || v_cap_fb[511] == 32'hDEAD_0007 ||
          v_gain_out[2047] == 32'hDEAD_0008 || v_adapt[1] == 32'hDEAD_0009) begin
        fail($sformatf("case %s: adaptation vectors missing", name));
      end
      return;
    end
    v_msg[0] = 32'hDEAD_0001;
    v_taps[2047] = 32'hDEAD_0002;
    $readmemh({dir, "message.hex"}, v_msg);
    $readmemh({dir, "interp_taps.hex"}, v_taps);
    len = int'(v_params[8]);
    if (len <= 0 || len > MAX_SAMPLES) begin
      fail($sformatf("case %s: burst of %0d samples", name, len));
      return;
    end
    if (v_msg[0] == 32'hDEAD_0001 || v_taps[2047] == 32'hDEAD_0002) begin
      fail($sformatf("case %s: message or taps missing", name));
    end
    v_x[len - 1] = 32'hDEAD_0004;
    v_dac[len - 1] = 28'hDEAD005;
    $readmemh({dir, "x.hex"}, v_x);
    $readmemh({dir, $sformatf("dac_pd%0d.hex", pd_taps)}, v_dac);
    if (v_x[len - 1] == 32'hDEAD_0004 || v_dac[len - 1] == 28'hDEAD005) begin
      fail($sformatf("case %s: x.hex or dac_pd%0d.hex shorter than %0d samples", name, pd_taps, len));
    end
  endtask

  // the case's message as a bench message
  function automatic int case_message();
    int id;
    id = msg_count % MAX_MSGS;
    msg_count++;
    msg_len[id] = int'(v_params[0]);
    for (int w = 0; w < msg_len[id]; w++) begin
      msg_words[id][w] = v_msg[w];
    end
    return id;
  endfunction

  // tables written only where the bench copy differs or is unknown
  task automatic load_taps(input bit all = 1'b1, input int f = 0);
    int p;
    for (int a = 0; a < 2048; a++) begin
      p = a / 4;
      if (all || (p % 16 == f && p < 480)) begin
        if (!taps_known[a] || taps_mem[a] !== v_taps[a]) begin
          wr(A_TAPS + 14'(a), v_taps[a]);
        end
      end
    end

    // spot readback across both halves of the phase range
    for (int a = 4 * f; a < 2048; a += 256) begin
      if (taps_known[a]) begin
        rd_check(A_TAPS + 14'(a), taps_mem[a], "INTERP_TAPS after loading");
        rd_check(A_TAPS + 14'(a + 3), taps_mem[a + 3], "INTERP_TAPS after loading");
      end
    end
  endtask

  task automatic load_gains(input int top_index = 511);
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i <= top_index; i++) begin
        if (!gain_known[m][i] || gain_mem[m][i] !== v_gain[m * 512 + i]) begin
          wr(A_GAIN + 14'(m * 512 + i), v_gain[m * 512 + i]);
        end
      end
    end
  endtask

  task automatic write_case_registers();
    wr(A_SPREAD, v_params[1]);
    wr(A_SEED, v_params[2]);
    wr(A_RESP, v_params[3]);
    wr(A_TRIM, v_params[4]);
    wr(A_CAP_OFF, v_params[9]);
    wr(A_ADAPT_CTRL, v_params[10]);
    wr(A_CLAMP, v_params[11]);
  endtask

  // the bench model checked against the case's own x and DAC vectors
  function automatic void check_model_against_case(int f);
    int id;
    int n;
    int len;
    id = case_message();
    n = make_chips(id, int'(v_params[1][7:0]) + 1, v_params[2]);
    len = make_x(n, f);
    if (len != int'(v_params[8])) begin
      fail($sformatf("bench model: %0d samples, case %s has %0d", len, case_name, v_params[8]));
    end
    make_dac(len);
    for (int j = 0; j < len; j++) begin
      if (exp_x[j] !== v_x[j]) begin
        fail($sformatf("bench model: x(%0d) %h, case %s has %h", j, exp_x[j], case_name, v_x[j]));
        break;
      end
    end
    for (int j = 0; j < len; j++) begin
      if (exp_dac[j] !== v_dac[j]) begin
        fail($sformatf("bench model: dac(%0d) %h, case %s has %h", j, exp_dac[j], case_name, v_dac[j]));
        break;
      end
    end
    msg_count--;
  endfunction

  // largest gain index that the bursts of a case reach
  function automatic int top_gain_index();
    int top;
    int idx;
    top = 0;
    for (int j = 0; j < int'(v_params[8]); j++) begin
      idx = gain_index(hi16(v_x[j]), lo16(v_x[j]));
      top = idx > top ? idx : top;
    end
    return top;
  endfunction

  // common start: resets, ID, interrupts on
  task automatic start_up();
    logic [31:0] id;
    reset_all();
    rd(A_ID, id);
    if (id[31:8] !== 24'h545801 || id[7:0] < 2 || id[7:0] > 4) begin
      fail($sformatf("ID %h", id));
    end
    pd_taps = int'(id[7:0]);
    note($sformatf("PD_TAPS %0d", pd_taps));
    wr(A_IRQ_EN, 32'h0000_0FFF);
  endtask

  // feedback on with the loopback and FB_PHASE calibrated, waiting for lock
  task automatic feedback_on();
    if (shadow[A_CTRL][1]) begin
      fail("bench: feedback_on with FB_EN already set");
    end
    loopback = 1'b1;
    if (shadow[A_FB_CTRL][15:12] != fb_phase_now()) begin
      wr(A_FB_CTRL, fb_ctrl_word(shadow[A_FB_CTRL][11:0]));
    end
    wr(A_CTRL, shadow[A_CTRL] | 32'h2);
    wait_cycles(200);
    fb_locked = 1'b1;
    fb_steady = 1'b1;
    recentred();
    expect_irq(I_FB_RECENTRE);
  endtask

  // table readback of the capture against the bench prediction, and the latency it shows
  task automatic find_latency();
    logic [31:0] data;
    logic [31:0] fb_seen [512];
    int found;
    longint c;
    logic [24:0] h;
    logic [31:0] w;
    bit match;
    real pins;
    for (int n = 0; n < 512; n++) begin
      rd(A_CAP_REF + 14'(n), data);
      if (data !== exp_x[cur_cap_offset + n]) begin
        fail($sformatf("CAPTURE_REF[%0d] %h, expected %h", n, data, exp_x[cur_cap_offset + n]));
      end
      rd(A_CAP_FB + 14'(n), fb_seen[n]);
    end
    found = -1;
    /* verilator unroll_disable */
    for (int lat = 0; lat < 16 && found < 0; lat++) begin
      match = 1'b1;
      for (int n = 0; n < 512 && match; n++) begin
        c = cur_first + cur_cap_offset + n - 10 - lat;
        h = adc_hist[int'(c % HIST)];
        w = h[24] ? {{4{h[23]}}, h[23:12], {4{h[11]}}, h[11:0]} : 32'h0;
        match = (w === fb_seen[n]);
      end
      if (match) begin
        found = lat;
      end
    end
    pins = 16.0 * (real'(found) - adc_phase / dac_period);
    note($sformatf("capture latency %0d cycles, %0.2f sixteenths at clk_adc phase %0.3f ns, L %0d (S %0d FB_PHASE %0d)",
                   found, pins, adc_phase, capture_latency(), captured_separation, captured_fb_phase));
    if (found != captured_separation + 2 || pins < real'(capture_latency() - 1) ||
        pins > real'(capture_latency() + 1)) begin
      fail($sformatf("capture latency %0.2f sixteenths (%0d cycles), L %0d at S %0d, FB_PHASE %0d", pins, found,
                     capture_latency(), captured_separation, captured_fb_phase));
    end
    if (fb_latency >= 0 && found != fb_latency) begin
      fail($sformatf("capture latency %0d, earlier %0d", found, fb_latency));
    end
    fb_latency = found;
    for (int n = 0; n < 512; n++) begin
      cap_ref[n] = exp_x[cur_cap_offset + n];
      cap_fb[n] = fb_seen[n];
    end
    cap_known = 1'b1;
  endtask

  // capture readback of the first count pairs when the feedback was not locked
  task automatic check_capture_unlocked(input int count);
    for (int n = 0; n < count; n++) begin
      rd_check(A_CAP_REF + 14'(n), exp_x[cur_cap_offset + n], "CAPTURE_REF");
      rd_check(A_CAP_FB + 14'(n), 32'h0, "CAPTURE_FB while FB_LOCKED is 0");
      if (n == 15) begin
        n = count - 16;
      end
    end
  endtask

  // gain tables read back against the bench copy
  task automatic check_gains(input int top_index = 511);
    logic [31:0] data;
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i <= top_index; i++) begin
        if (gain_known[m][i]) begin
          rd(A_GAIN + 14'(m * 512 + i), data);
          if (data !== gain_mem[m][i]) begin
            fail($sformatf("GAIN tap %0d index %0d: %h, expected %h", m, i, data, gain_mem[m][i]));
          end
        end
      end
    end
  endtask

  // pass results against the bench model
  task automatic check_pass_registers();
    logic [31:0] data;
    rd_check(A_LAG, pass_lag, "ADAPT_LAG");
    rd_check(A_PEAK, pass_peak, "ADAPT_PEAK");
    rd(A_LOOP, data);
    if (data !== shadow[A_LOOP]) begin
      fail($sformatf("LOOP_DELAY %h, expected %h (lag %0d, L %0d of the capture)", data, shadow[A_LOOP],
                     pass_lag[8:0], capture_latency()));
      shadow[A_LOOP] = data;
    end
    rd(A_CYCLES, data);
    if (data[11:0] == 0 || data[11:0] >= 1700 || data[31:12] != 0) begin
      fail($sformatf("ADAPT_CYCLES %0d", data));
    end
    if (cycles_exact && data != pass_length(pass_lag) + cycles_extra) begin
      fail($sformatf("ADAPT_CYCLES %0d, the pass schedule gives %0d", data, pass_length(pass_lag) + cycles_extra));
    end
    cycles_exact = 1'b1;
    cycles_extra = 0;
    longest_pass = data[11:0] > longest_pass ? int'(data[11:0]) : longest_pass;
    pass_expected = 1'b0;
  endtask

  task automatic wait_pass(input int timeout = 3000);
    logic [31:0] data;
    longint start;
    start = dac_cycle;
    do begin
      rd(A_STATUS, data);
      if (dac_cycle - start > timeout) begin
        fail("adaptation pass does not end");
        break;
      end
    end while (data[S_ADAPT_BUSY]);
  endtask

  // common burst setup from one case: registers, tables, TX_EN
  task automatic setup_case(input string name, input bit all_taps = 1'b0, input bit all_gains = 1'b0);
    load_case(name);
    write_case_registers();
    load_taps(all_taps, int'(v_params[7]));
    load_gains();
    check_model_against_case(int'(v_params[7]));
  endtask

  // the case's own epoch after a time_sync placed so that t1 lies ahead
  task automatic case_epoch(input int lead = 400);
    logic [31:0] a;
    logic [31:0] e;
    logic [27:0] t1;
    int f;
    e = v_params[5];
    a = e + v_params[3] - {{16{v_params[4][15]}}, v_params[4][15:0]};
    t1 = a[31:4] + (a[3:0] != 0 ? 28'd1 : 28'd0) - 28'd120;
    f = a[3:0] == 0 ? 0 : 16 - int'(a[3:0]);
    if (t1 !== v_params[6][27:0] || f != int'(v_params[7])) begin
      fail($sformatf("case %s: t1 %0d f %0d from the epoch, params give %0d %0d", case_name, t1, f,
                     v_params[6], v_params[7]));
    end
    if (loop_valid) begin
      fail("bench: case epoch with LOOP_VALID set");
    end
    if (t1 < 28'(lead) + 28'd50 || t1 > 28'd40000) begin
      // whole cycles move the burst in time and leave every sample as it is
      e = e - {28'(t1) - 28'(lead) - 28'd50, 4'h0};
      t1 = 28'(lead) + 28'd50;
      note($sformatf("case %s: epoch moved to t1 %0d", case_name, t1));
    end
    do_time_sync();
    wait_cycles(int'(t1) - lead);
    send_epoch(e);
    wait_cycles(60);
    rd_check(A_BURST_START, {4'(f), t1}, "BURST_START");
  endtask

  // centre of the first chip from the DAC samples, against A
  task automatic measure_centre(input int id, input longint first);
    real err [16];
    real best;
    real offset;
    real measured;
    real expected;
    int best_f;
    int n;
    int len;
    longint d;
    logic [27:0] sample;
    logic [31:0] a;
    logic [31:0] taps_saved [2048];
    bit known_saved [2048];

    // the measurement sweeps every phase, so it takes the case's full tap set
    taps_saved = taps_mem;
    known_saved = taps_known;
    for (int k = 0; k < 2048; k++) begin
      taps_mem[k] = v_taps[k];
      taps_known[k] = 1'b1;
    end
    n = make_chips(id, int'(shadow[A_SPREAD][7:0]) + 1, shadow[A_SEED]);
    /* verilator unroll_disable */
    for (int f = 0; f < 16; f++) begin
      len = make_x(n, f);
      make_dac(len);
      err[f] = 0.0;
      for (int j = 0; j < len; j++) begin
        sample = port_order(exp_dac[j], cur_swap);
        d = longint'($signed(seen_dac[j][27:14])) - longint'($signed(sample[27:14]));
        err[f] += real'(d * d);
        d = longint'($signed(seen_dac[j][13:0])) - longint'($signed(sample[13:0]));
        err[f] += real'(d * d);
      end
    end
    best_f = 0;
    /* verilator unroll_disable */
    for (int f = 1; f < 16; f++) begin
      if (err[f] < err[best_f]) begin
        best_f = f;
      end
    end
    offset = 0.0;
    if (best_f > 0 && best_f < 15) begin
      best = err[best_f - 1] - 2.0 * err[best_f] + err[best_f + 1];
      if (best > 0.0) begin
        offset = (err[best_f - 1] - err[best_f + 1]) / (2.0 * best);
      end
    end
    // A = 16 (t1 + 120) - f, in sixteenths of a sample from the time_sync edge
    measured = 16.0 * real'(first - sync_cycle + 120) - (real'(best_f) + offset);
    a = v_params[5] + v_params[3] - {{16{v_params[4][15]}}, v_params[4][15:0]};
    expected = real'(first - sync_cycle + 120) * 16.0 - real'(v_params[7]);
    note($sformatf("case %s: first chip centre at %0.3f sixteenths, A is %0.3f (phase %0d)", case_name,
                   measured, expected, a[3:0]));
    if (measured - expected > 0.5 || expected - measured > 0.5) begin
      fail($sformatf("case %s: first chip centre %0.3f sixteenths from A", case_name, measured - expected));
    end

    // the copy of INTERP_TAPS must stay what the design holds
    taps_mem = taps_saved;
    taps_known = known_saved;
  endtask

  task automatic run_timing();
    int id;
    longint first;
    start_up();
    setup_case("burst_a");
    wr(A_CTRL, 32'h1);
    id = case_message();
    send_message(id);
    check_status();
    case_epoch();
    check_status();
    wait_bursts_done();
    check_irq();

    /* verilator unroll_disable */
    foreach (centre_cases[c]) begin
      load_case(centre_cases[c]);
      write_case_registers();
      load_taps($test$plusargs("all_taps"), int'(v_params[7]));
      load_gains();
      check_model_against_case(int'(v_params[7]));
      id = case_message();
      send_message(id);
      case_epoch();
      first = sched[0].first;
      wait_bursts_done();
      measure_centre(id, first);
      check_irq();
    end

    load_case("burst_c");
    write_case_registers();
    load_taps(1'b0, int'(v_params[7]));
    load_gains();
    check_model_against_case(int'(v_params[7]));
    id = case_message();
    send_message(id);
    case_epoch();
    wait_bursts_done();
    check_status();
    check_irq();
  endtask

  string centre_cases [3] = '{"centre_f0", "centre_f4", "centre_f12"};

  // message store cases
  task automatic run_messages();
    int a;
    int b;
    int c;
    int d;
    start_up();
    setup_case("burst_a");
    wr(A_CTRL, 32'h1);
    do_time_sync();
    check_irq();

    // stray words outside a message
    send_word(K_MSG, 32'h1111_1111);
    send_word(K_LAST, 32'h2222_2222);
    wait_cycles(40);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();

    // restarted message: the partial one is dropped
    a = new_message(3, 1);
    send_word(K_START, 32'hAAAA_0000);
    send_word(K_MSG, 32'hAAAA_0001);
    wait_cycles(40);
    msg_open = 1'b1;
    check_status();
    msg_open = 1'b0;
    send_message(a);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();
    burst_after(300);
    wait_bursts_done();
    check_irq();

    // 129 data words without a last word, then words up to the next start
    send_word(K_START, 32'hBBBB_0000);
    for (int w = 1; w < 129; w++) begin
      send_word(K_MSG, 32'hBBBB_0000 + w);
    end
    wait_cycles(40);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();
    send_word(K_MSG, 32'hBBBB_1000);
    send_word(K_LAST, 32'hBBBB_2000);
    wait_cycles(40);
    check_status();
    check_irq();
    b = new_message(2, 2);
    send_message(b);
    check_status();
    check_irq();
    burst_after(300);
    wait_bursts_done();
    check_irq();

    // a last word as the 129th word is dropped too, and discarding follows
    send_word(K_START, 32'hCCCC_0000);
    for (int w = 1; w < 128; w++) begin
      send_word(K_MSG, 32'hCCCC_0000 + w);
    end
    send_word(K_LAST, 32'hCCCC_0080);
    wait_cycles(40);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();
    send_word(K_MSG, 32'hCCCC_1000);
    wait_cycles(40);
    check_status();
    check_irq();

    // rst_bb_n ends the discarding, so a stray word is an error again
    bb_reset(4);
    wait_ready();
    check_irq();
    send_word(K_LAST, 32'hCCCC_2000);
    wait_cycles(40);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();

    // a message of 128 words is the longest that is kept
    a = new_message(128, 7);
    send_message(a);
    check_status();
    check_irq();
    burst_after(300);
    wait_bursts_done();
    check_status();
    check_irq();

    // both halves full: a third message is dropped whole, an epoch inside it is taken
    a = new_message(2, 3);
    b = new_message(3, 4);
    c = new_message(4, 5);
    send_message(a);
    send_message(b);
    check_status();
    send_word(K_START, msg_words[c][0]);
    send_word(K_MSG, msg_words[c][1]);
    burst_after(2000);
    send_word(K_MSG, msg_words[c][2]);
    send_word(K_LAST, msg_words[c][3]);
    wait_cycles(40);
    expect_irq(I_MSG_DISCARDED);
    check_status();
    check_irq();

    // after the discarded last word a message word is outside a message again
    send_word(K_MSG, 32'hDDDD_0000);
    wait_cycles(40);
    expect_irq(I_MSG_ERROR);
    check_status();
    check_irq();
    wait_bursts_done();
    check_status();
    burst_after(300);
    wait_bursts_done();
    check_status();
    check_irq();

    // nothing left: the dropped third message was not stored
    d = new_message(2, 6);
    burst_after(300);
    wait_cycles(60);
    check_status();
    check_irq();
    send_message(d);
    burst_after(300);
    wait_bursts_done();
    check_status();
    check_irq();

    // a start word that ends a discard is judged afresh: a half is free again by then
    a = new_message(2, 8);
    b = new_message(2, 9);
    c = new_message(3, 10);
    d = new_message(2, 11);
    send_message(a);
    send_message(b);
    burst_after(400);
    send_word(K_START, msg_words[c][0]);
    send_word(K_MSG, msg_words[c][1]);
    wait_bursts_done();
    expect_irq(I_MSG_DISCARDED);
    send_message(d);
    check_status();
    check_irq();
    burst_after(300);
    wait_bursts_done();
    burst_after(300);
    wait_bursts_done();
    check_status();
    check_irq();
  endtask

  // late, dropped and overlapping epochs
  task automatic run_epochs();
    int id;
    int a;
    int b;
    int c;
    longint first;
    start_up();
    setup_case("burst_a", 1'b1);
    wr(A_CTRL, 32'h1);
    a = new_message(2, 11);
    send_message(a);

    // no time_sync yet
    send_epoch(32'h0001_0000);
    wait_cycles(60);
    check_status();
    check_irq();

    // TX_EN low
    do_time_sync();
    wr(A_CTRL, 32'h0);
    burst_after(400);
    wait_cycles(60);
    check_status();
    check_irq();
    wr(A_CTRL, 32'h1);

    // t1 in the past, then under 64 cycles ahead
    send_epoch(epoch_for(dac_cycle - 100, 3));
    wait_cycles(60);
    send_epoch(epoch_for(dac_cycle + 30, 5));
    wait_cycles(60);
    check_status();
    check_irq();

    // the shortest lead that is never late, for an epoch taken within 24 cycles
    c = new_message(2, 18);
    send_message(c);
    burst_after(100, 2);
    wait_bursts_done();
    check_status();
    check_irq();

    // armed, then a second epoch while armed
    b = new_message(3, 12);
    send_message(b);
    burst_after(800, 7);
    check_status();
    rd_check(A_BURST_START, {4'(last_f), last_t1}, "BURST_START");
    burst_after(3000, 2);
    check_status();
    wait_bursts_done();
    check_status();
    check_irq();

    // the second message, then an epoch with no message waiting
    burst_after(300, 9);
    wait_bursts_done();
    burst_after(300);
    wait_cycles(60);
    check_status();
    check_irq();

    // an armed burst falling due at the previous burst's last sample is cancelled
    a = new_message(4, 13);
    b = new_message(2, 14);
    send_message(a);
    send_message(b);
    burst_after(400, 1);
    first = sched[0].first;
    while (dac_cycle < first + 100) begin
      @(negedge clk_dac);
    end
    check_status();
    send_epoch(epoch_for(first + sched[0].len - 1 + 20, 4));
    wait_bursts_done();
    wait_cycles(100);
    check_status();
    check_irq();

    // one falling due three cycles after the previous burst ends is sent
    c = new_message(3, 16);
    send_message(c);
    burst_after(300, 6);
    first = sched[0].first;
    while (dac_cycle < first + 100) begin
      @(negedge clk_dac);
    end
    send_epoch(epoch_for(first + sched[0].len - 1 + 23, 3));
    wait_bursts_done();
    check_status();
    check_irq();

    // clearing TX_EN leaves an armed burst in place
    a = new_message(2, 17);
    send_message(a);
    burst_after(600, 8);
    wr(A_CTRL, 32'h0);
    check_status();
    wait_bursts_done();
    check_status();
    check_irq();
    wr(A_CTRL, 32'h1);

    // a time_sync while armed keeps t1 on the restarted time base
    c = new_message(2, 15);
    send_message(c);
    burst_after(900, 11);
    wait_cycles(300);
    do_time_sync();
    wait_bursts_done();
    check_status();
    check_irq();

    // two chips a bit, saturation in the interpolator and at the DAC, a negative PATH_TRIM
    setup_case("burst_b");
    id = case_message();
    send_message(id);
    case_epoch();
    wait_bursts_done();
    check_status();
    check_irq();
  endtask

  // address sets for table tests: corners, single bits and a few spread words
  function automatic void table_addresses(input int size, ref int list [$]);
    list.delete();
    list.push_back(0);
    for (int k = 0; (1 << k) < size; k++) begin
      list.push_back(1 << k);
      list.push_back((1 << (k + 1)) - 1 < size ? (1 << (k + 1)) - 1 : size - 1);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      list.push_back((k * 40503 + 17) % size);
    end
  endfunction

  function automatic logic [31:0] table_pattern(logic [13:0] addr, int round);
    logic [31:0] v;
    v = 32'h9E37_79B9 * (32'(addr) + 32'(round) * 32'h1_0001) ^ {18'h0, addr};
    return v;
  endfunction

  // result registers read 0 after rst_dac_n
  task automatic check_result_registers_clear();
    rd_check(A_BURST_START, 32'h0, "after rst_dac_n");
    rd_check(A_LAG, 32'h0, "after rst_dac_n");
    rd_check(A_PEAK, 32'h0, "after rst_dac_n");
    rd_check(A_CYCLES, 32'h0, "after rst_dac_n");
    rd_check(A_IRQ, 32'h0, "after rst_dac_n");
  endtask

  // register reset values, access types, errors and every table
  task automatic run_registers();
    logic [31:0] data;
    logic [13:0] bases [$];
    int sizes [$];
    int list [$];
    logic [13:0] a;
    int w;
    logic [13:0] unmapped [$];
    logic [13:0] rw [$];
    logic [13:0] ro [$];
    longint t_lo;
    longint t_hi;
    int id;
    longint first;
    start_up();

    // reset values
    rw = '{A_CTRL, A_IRQ_EN, A_RESP, A_TRIM, A_LOOP, A_SPREAD, A_SEED, A_FB_CTRL, A_CAP_OFF, A_ADAPT_CTRL, A_CLAMP};
    ro = '{A_ID, A_STATUS, A_TIME, A_BURST_START, A_LAG, A_PEAK, A_CYCLES};
    foreach (rw[r]) begin
      rd_check(rw[r], shadow[rw[r]], "reset value");
    end
    rd_check(A_BURST_START, 32'h0, "reset value");
    rd_check(A_LAG, 32'h0, "reset value");
    rd_check(A_PEAK, 32'h0, "reset value");
    rd_check(A_CYCLES, 32'h0, "reset value");
    rd_check(A_CMD, 32'h0, "COMMAND");
    check_status();
    check_irq();

    // read-write registers keep exactly their bits
    foreach (rw[r]) begin
      if (rw[r] == A_CTRL || rw[r] == A_IRQ_EN) begin
        continue;
      end
      wr(rw[r], 32'hFFFF_FFFF);
      rd_check(rw[r], reg_mask(rw[r]), "all ones");
      wr(rw[r], 32'h5A5A_A5A5 ^ 32'(rw[r]));
      rd_check(rw[r], (32'h5A5A_A5A5 ^ 32'(rw[r])) & reg_mask(rw[r]), "pattern");
    end
    wr(A_CTRL, 32'hFFFF_FFF4);
    rd_check(A_CTRL, 32'h14, "CAP_EN and IQ_SWAP");
    wr(A_CTRL, 32'hFFFF_FFE4);
    rd_check(A_CTRL, 32'h4, "CAP_EN only");

    // FB_EN set for a moment can re-centre the FIFO, so FB_RECENTRE is left out
    wr(A_CTRL, 32'hFFFF_FFFF);
    rd_check(A_CTRL, 32'h1F, "all ones");
    wr(A_CTRL, 32'h0);
    wait_cycles(20);
    check_irq(12'(1 << I_FB_RECENTRE));
    wr(A_IRQ_EN, 32'hFFFF_F555);
    rd_check(A_IRQ_EN, 32'h555, "IRQ_ENABLE");
    wr(A_IRQ_EN, 32'h0000_0FFF);
    foreach (rw[r]) begin
      rd_check(rw[r], shadow[rw[r]], "after the pattern writes");
    end

    // read-only registers, COMMAND and unmapped addresses
    foreach (ro[r]) begin
      if (ro[r] == A_TIME || ro[r] == A_STATUS) begin
        access_error(1'b1, ro[r], 32'hFFFF_FFFF);
        continue;
      end
      rd(ro[r], data);
      access_error(1'b1, ro[r], ~data);
      rd_check(ro[r], data, "read-only after a write");
    end
    check_status();
    unmapped = '{14'h014, 14'h015, 14'h01F, 14'h021, 14'h041, 14'h081, 14'h101, 14'h201, 14'h401, 14'h801,
                 14'h0FFF, 14'h1800, 14'h1C01, 14'h1FFF, 14'h2800, 14'h2FFF, 14'h3400, 14'h3801, 14'h3FFF};
    if (pd_taps < 4) begin
      unmapped.push_back(A_GAIN + 14'(pd_taps * 512));
      unmapped.push_back(A_GAIN + 14'(pd_taps * 512 + 511));
    end
    foreach (unmapped[u]) begin
      access_error(1'b0, unmapped[u], 32'h0);
      access_error(1'b1, unmapped[u], 32'hFFFF_FFFF);
    end
    foreach (rw[r]) begin
      rd_check(rw[r], shadow[rw[r]], "after unmapped writes");
    end

    // W1C and the interrupt line
    do_time_sync();
    wait_cycles(10);
    rd_check(A_IRQ, 32'h400, "after time_sync");
    wr(A_IRQ, 32'hFFFF_FBFF);
    rd_check(A_IRQ, 32'h400, "after writing zero to the set bit");
    wr(A_IRQ_EN, 32'h0000_0BFF);
    repeat (8) @(negedge clk_bb);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high with its only set bit disabled");
    end
    wr(A_IRQ_EN, 32'h0000_0400);
    repeat (8) @(negedge clk_bb);
    if (reg_irq !== 1'b1) begin
      fail("reg_irq low with TIME_SYNC set and enabled");
    end
    wr(A_IRQ, 32'h0000_0400);
    repeat (8) @(negedge clk_bb);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq high after the W1C");
    end
    irq_expect = '0;
    wr(A_IRQ_EN, 32'h0000_0FFF);
    check_irq();
    check_status();

    // TIME lies between the request and the acknowledge
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      rd(A_TIME, data);
      t_lo = acc_start_cycle - sync_cycle;
      t_hi = acc_end_cycle - sync_cycle;
      if (longint'(data) < t_lo || longint'(data) > t_hi) begin
        fail($sformatf("TIME %0d outside %0d to %0d", data, t_lo, t_hi));
      end
      wait_cycles(37 * k);
    end

    // every table: writes first, then all readbacks, so that aliases show
    bases = '{A_TAPS, A_CAP_REF, A_CAP_FB};
    sizes = '{2048, 512, 512};
    for (int m = 0; m < pd_taps; m++) begin
      bases.push_back(A_GAIN + 14'(m * 512));
      sizes.push_back(512);
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      foreach (bases[t]) begin
        table_addresses(sizes[t], list);
        foreach (list[k]) begin
          a = bases[t] + 14'(list[k]);
          wr(a, table_pattern(a, round));
        end
      end
      foreach (bases[t]) begin
        table_addresses(sizes[t], list);
        foreach (list[k]) begin
          a = bases[t] + 14'(list[k]);
          rd_check(a, table_pattern(a, round), "table word");
        end
      end
    end

    // the words of a phase written in both orders with complementary values, so that a write
    // that touches its neighbour's bits shows
    for (int round = 5; round < 7; round++) begin
      for (int p = 0; p < 480; p += 53) begin
        for (int k = 0; k < 4; k++) begin
          w = round == 5 ? 3 - k : k;
          a = A_TAPS + 14'(4 * p + w);
          wr(a, (w % 2) ? ~table_pattern(a, round) : table_pattern(a, round));
        end
      end
      for (int p = 0; p < 480; p += 53) begin
        for (int k = 0; k < 4; k++) begin
          a = A_TAPS + 14'(4 * p + k);
          rd_check(a, (k % 2) ? ~table_pattern(a, round) : table_pattern(a, round), "INTERP_TAPS word order");
        end
      end
    end

    // table accesses wait for a burst, and for a burst armed to open within 64 cycles
    for (int a = 0; a < 2048; a++) begin
      taps_known[a] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 512; i++) begin
        gain_known[m][i] = 1'b0;
      end
    end
    setup_case("burst_a");
    wr(A_CTRL, 32'h1);
    id = case_message();
    send_message(id);
    burst_after(400, int'(v_params[7]));
    first = sched[0].first;
    wait_cycles(500);
    a = A_GAIN + 14'(gain_index(hi16(v_x[300]), lo16(v_x[300])));
    rd_check(a, gain_mem[0][a - A_GAIN], "gain read during a burst");
    if (acc_end_cycle < first + longint'(v_params[8])) begin
      fail($sformatf("table read acknowledged at cycle %0d inside the burst ending at %0d", acc_end_cycle,
                     first + longint'(v_params[8])));
    end
    wait_bursts_done();
    id = case_message();
    send_message(id);
    burst_after(300, int'(v_params[7]));
    first = sched[0].first;
    while (dac_cycle < first - 56) begin
      @(negedge clk_bb);
    end
    a = A_TAPS + 14'(4 * int'(v_params[7]) + 1);
    wr(a, taps_mem[a - A_TAPS]);
    if (acc_end_cycle < first + longint'(v_params[8])) begin
      fail($sformatf("table write acknowledged at cycle %0d, armed burst from %0d to %0d", acc_end_cycle,
                     first, first + longint'(v_params[8])));
    end
    wait_bursts_done();
    check_irq();
  endtask

  // gain words that a pass can touch, from the captured reference
  function automatic void touched_gains(ref bit touched [4][512]);
    /* verilator unroll_disable */
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 512; i++) begin
        touched[m][i] = 1'b0;
      end
    end
    for (int n = 0; n < 512; n++) begin
      for (int m = 0; m < pd_taps; m++) begin
        touched[m][gain_index(hi16(cap_ref[n]), lo16(cap_ref[n]))] = 1'b1;
      end
    end
  endfunction

  // with junk set, CAPTURE_FB words carry other bits above each 12-bit part, which the pass ignores
  task automatic load_captures(input bit junk = 1'b0);
    logic [31:0] w;
    for (int n = 0; n < 512; n++) begin
      w = v_cap_fb[n];
      if (junk) begin
        w[31:28] = 4'(n * 7 + 3);
        w[15:12] = 4'(n * 5 + 9);
      end
      wr(A_CAP_REF + 14'(n), v_cap_ref[n]);
      wr(A_CAP_FB + 14'(n), w);
      cap_ref[n] = v_cap_ref[n];
      cap_fb[n] = w;
    end
    rd_check(A_CAP_FB + 14'd5, cap_fb[5], "CAPTURE_FB as written");
    rd_check(A_CAP_FB + 14'd510, cap_fb[510], "CAPTURE_FB as written");
  endtask

  // pass length from the fixed schedule
  function automatic int pass_length(logic [31:0] lag_word);
    int base;
    base = int'(shadow[A_ADAPT_CTRL][15:8]);
    if (lag_word[31]) begin
      return (512 - base) + 2 * (512 - int'(lag_word[8:0])) + 48;
    end
    return (512 - base) + 39;
  endfunction

  // adaptation case against the model's vectors
  task automatic adapt_case(input string name, input bit junk = 1'b0);
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    logic [31:0] data;
    bit valid;
    longint command_end;
    longint read_end;
    load_case(name, 1'b1);
    write_case_registers();
    load_gains();
    load_captures(junk);
    valid = model_pass(lag_word, peak_word);
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        if (gain_mem[m][i] !== v_gain_out[m * 512 + i]) begin
          fail($sformatf("bench model: case %s tap %0d gain %0d %h, vectors %h", name, m, i, gain_mem[m][i],
                         v_gain_out[m * 512 + i]));
          break;
        end
      end
    end
    if (lag_word !== v_adapt[0] || (valid && peak_word !== v_adapt[1])) begin
      fail($sformatf("bench model: case %s lag %h peak %h, vectors %h %h", name, lag_word, peak_word,
                     v_adapt[0], v_adapt[1]));
    end
    note($sformatf("case %s: lag %h peak %0d", name, lag_word, $signed(peak_word)));
    wr(A_CMD, 32'h1);
    command_end = acc_start_cycle;
    expect_irq(I_ADAPT_DONE);
    pass_lag = lag_word;
    pass_peak = peak_word;
    if (valid) begin
      shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
      loop_valid = 1'b1;
    end

    // a table read issued during the pass waits for its end
    rd_check(A_GAIN + 14'(gain_index(hi16(cap_ref[7]), lo16(cap_ref[7]))),
             gain_mem[0][gain_index(hi16(cap_ref[7]), lo16(cap_ref[7]))], "gain read during a pass");
    read_end = acc_end_cycle;
    wait_pass();
    rd(A_CYCLES, data);
    if (read_end < command_end + longint'(data[11:0])) begin
      fail($sformatf("gain read during the pass acknowledged at %0d, pass of %0d cycles from %0d",
                     read_end, data[11:0], command_end));
    end
    check_pass_registers();
    check_gains();
    check_status();
    check_irq();
  endtask

  task automatic run_adapt();
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    logic [31:0] saved_gains [4][512];
    logic [31:0] seen [4][512];
    bit touched [4][512];
    bit match;
    int stop;
    int id;
    int changed;
    int clamp;
    logic [31:0] wide;
    logic [31:0] status;
    longint first;
    start_up();
    adapt_case("adapt_runs", 1'b1);
    adapt_case("adapt_noise");

    // a COMMAND write during a pass starts one more pass after it, and a gain write that waits
    // for the first pass goes ahead of the second
    load_case("adapt_runs", 1'b1);
    write_case_registers();
    load_gains();
    load_captures();
    wr(A_CMD, 32'h1);
    wait_cycles(200);
    wr(A_CMD, 32'h1);
    void'(model_pass(lag_word, peak_word));
    changed = gain_index(hi16(cap_ref[40]), lo16(cap_ref[40]));
    wr(A_GAIN + 14'(changed), 32'h1357_0246);
    gain_mem[0][changed] = 32'h1357_0246;
    void'(model_pass(lag_word, peak_word));
    pass_lag = lag_word;
    pass_peak = peak_word;
    shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
    expect_irq(I_ADAPT_DONE);
    wait_pass(4000);
    check_pass_registers();
    check_gains();
    check_status();
    check_irq();

    // a COMMAND write during a burst starts a pass after it, behind a waiting table read
    load_case("burst_a");
    wr(A_SPREAD, v_params[1]);
    wr(A_SEED, v_params[2]);
    load_taps(1'b0, int'(v_params[7]));
    wr(A_CTRL, 32'h1);
    do_time_sync();
    id = case_message();
    send_message(id);
    burst_after(300, int'(v_params[7]));
    first = sched[0].first;
    saved_gains = gain_mem;
    void'(model_pass(lag_word, peak_word));
    pass_lag = lag_word;
    pass_peak = peak_word;
    changed = -1;
    for (int i = 0; i < 512 && changed < 0; i++) begin
      if (gain_mem[0][i] !== saved_gains[0][i]) begin
        changed = i;
      end
    end
    gain_mem = saved_gains;
    while (dac_cycle < first + 100) begin
      @(negedge clk_dac);
    end
    wr(A_CMD, 32'h1);
    rd(A_STATUS, status);
    if (!status[S_ADAPT_BUSY] || !status[S_BURST_ACTIVE]) begin
      fail($sformatf("STATUS %h after COMMAND during a burst, ADAPT_BUSY and BURST_ACTIVE expected", status));
    end
    rd_check(A_GAIN + 14'(changed), saved_gains[0][changed], "gain read ahead of the pass");
    if (acc_end_cycle < first + longint'(sched.size() > 0 ? sched[0].len : 0)) begin
      fail($sformatf("gain read acknowledged at cycle %0d inside the burst", acc_end_cycle));
    end
    wait_bursts_done();
    void'(model_pass(lag_word, peak_word));
    expect_irq(I_ADAPT_DONE);
    wait_pass();
    check_pass_registers();
    check_gains();
    check_status();
    check_irq();

    // a pass cut short by a burst: tables hold the first pairs' updates, the burst uses them
    load_case("adapt_runs", 1'b1);
    write_case_registers();
    load_gains();
    load_captures();
    load_case("burst_a");
    wr(A_SPREAD, v_params[1]);
    wr(A_SEED, v_params[2]);
    load_taps(1'b0, int'(v_params[7]));
    wr(A_CTRL, 32'h1);
    do_time_sync();
    id = case_message();
    send_message(id);
    burst_after(1500, int'(v_params[7]), 1'b1);
    first = sched[0].first;
    saved_gains = gain_mem;
    while (dac_cycle < first - 900) begin
      @(negedge clk_bb);
    end
    wr(A_CMD, 32'h1);
    expect_irq(I_ADAPT_INCOMPLETE);
    wait_bursts_done();
    wait_pass();
    void'(model_corr(lag_word, peak_word));
    rd_check(A_LAG, lag_word, "ADAPT_LAG after the cut pass");
    rd_check(A_PEAK, peak_word, "ADAPT_PEAK after the cut pass");
    touched_gains(touched);
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        if (touched[m][i]) begin
          rd(A_GAIN + 14'(m * 512 + i), seen[m][i]);
        end
      end
    end
    stop = -1;
    gain_mem = saved_gains;
    for (int n = 0; n <= 512 && stop < 0; n++) begin
      match = 1'b1;
      for (int m = 0; m < pd_taps; m++) begin
        for (int i = 0; i < 512; i++) begin
          if (touched[m][i] && seen[m][i] !== gain_mem[m][i]) begin
            match = 1'b0;
          end
        end
      end
      if (match) begin
        stop = n;
      end else if (n < 512) begin
        model_update(n, int'(lag_word[8:0]));
      end
    end
    note($sformatf("cut pass left the updates of %0d pairs", stop));
    if (stop < 0) begin
      fail("gain tables after the cut pass match no prefix of the update");
    end else if (stop == 512) begin
      fail("the burst did not cut the pass short");
    end
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        if (touched[m][i]) begin
          gain_mem[m][i] = seen[m][i];
        end
      end
    end

    // the burst against the tables it used
    make_dac(cur_len);
    for (int j = 0; j < cur_len; j++) begin
      if (seen_dac[j] !== port_order(exp_dac[j], cur_swap)) begin
        fail($sformatf("burst during the cut pass, sample %0d: %h, expected %h", j, seen_dac[j],
                       port_order(exp_dac[j], cur_swap)));
        break;
      end
    end
    check_irq();

    // a pass cut in its correlation leaves every result alone, and the next pass is whole
    void'(model_corr(lag_word, peak_word));
    pass_lag = lag_word;
    pass_peak = peak_word;
    id = case_message();
    send_message(id);
    burst_after(700, int'(v_params[7]));
    first = sched[0].first;
    saved_gains = gain_mem;
    while (dac_cycle < first - 20 - 64 - 260) begin
      @(negedge clk_bb);
    end
    wr(A_CMD, 32'h1);
    expect_irq(I_ADAPT_INCOMPLETE);
    wait_bursts_done();
    wait_pass();
    cycles_exact = 1'b0;
    check_pass_registers();
    cycles_extra = 32;
    check_gains();
    check_status();
    check_irq();
    wr(A_CMD, 32'h1);
    if (model_pass(lag_word, peak_word)) begin
      shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
      loop_valid = 1'b1;
    end
    pass_lag = lag_word;
    pass_peak = peak_word;
    expect_irq(I_ADAPT_DONE);
    wait_pass();
    check_pass_registers();
    check_gains();
    check_status();
    check_irq();

    // ADAPT_LAG holds the last result when the lag base changes
    wr(A_ADAPT_CTRL, shadow[A_ADAPT_CTRL] ^ 32'h0000_1500);
    rd_check(A_LAG, pass_lag, "ADAPT_LAG after an ADAPT_CTRL write");
    rd_check(A_PEAK, pass_peak, "ADAPT_PEAK after an ADAPT_CTRL write");

    // gains over the whole clamp range on every tap, so that every bit of a forwarded gain counts;
    // the lag base written during the update leaves the lag in use
    load_case("adapt_runs", 1'b1);
    write_case_registers();
    load_captures();
    clamp = int'(v_params[11][14:0]);
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        wide = 32'h9E37_79B9 * 32'(m * 512 + i + 77);
        wr(A_GAIN + 14'(m * 512 + i), pack16(longint'(wide[31:16] % 16'(2 * clamp + 1)) - clamp,
                                            longint'(wide[15:0] % 16'(2 * clamp + 1)) - clamp));
      end
    end
    wr(A_CMD, 32'h1);
    if (model_pass(lag_word, peak_word)) begin
      shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
      loop_valid = 1'b1;
    end
    pass_lag = lag_word;
    pass_peak = peak_word;
    expect_irq(I_ADAPT_DONE);
    wide = shadow[A_ADAPT_CTRL];
    wait_cycles(800);
    wr(A_ADAPT_CTRL, wide ^ 32'h0000_0600);
    wait_pass();
    wr(A_ADAPT_CTRL, wide);
    check_pass_registers();
    check_gains();
    check_status();
    check_irq();
  endtask

  // clk_adc stopped, moved to a phase and restarted
  task automatic adc_restart(input real phase);
    adc_run = 1'b0;
    wait_cycles(40);
    fb_locked = 1'b0;
    fb_steady = 1'b0;
    expect_irq(I_FB_LOST);
    check_status();
    adc_phase = phase;
    wr(A_FB_CTRL, fb_ctrl_word(shadow[A_FB_CTRL][11:0]));
    adc_run = 1'b1;
    wait_cycles(100);
    fb_locked = 1'b1;
    fb_steady = 1'b1;
    recentred();
    fb_latency = -1;
    expect_irq(I_FB_RECENTRE);
    check_status();
    check_irq();
  endtask

  // two captured bursts at the present phase, with the same latency
  task automatic two_captures(input int f);
    int id;
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      id = case_message();
      send_message(id);
      burst_after(300, f);
      wait_bursts_done();
      find_latency();
      check_status();
      check_irq();
    end
  endtask

  task automatic run_feedback();
    int f;
    int id;
    int separations [4];
    int offsets [3];
    logic [31:0] filters [3];
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    start_up();
    valid_drops = 1'b1;
    setup_case("burst_a");
    f = int'(v_params[7]);
    wr(A_CTRL, 32'h5);
    do_time_sync();
    feedback_on();
    check_status();
    check_irq();
    two_captures(f);

    adc_restart(0.7);
    two_captures(f);
    adc_restart(6.9);
    two_captures(f);

    // one lost clk_adc edge: the FIFO corrects by one entry
    adc_skip = 1'b1;
    wait_cycles(300);
    expect_irq(I_FB_RECENTRE);
    fb_latency = -1;
    check_status();
    check_irq();
    two_captures(f);

    // one extra clk_adc edge: the correction goes the other way
    adc_extra = 1'b1;
    wait_cycles(300);
    expect_irq(I_FB_RECENTRE);
    fb_latency = -1;
    check_status();
    check_irq();
    two_captures(f);

    // filter settings at the edges of their range: n = m, n = 0, m below n
    filters = '{32'h0000_0334, 32'h0000_0004, 32'h0000_0254};
    foreach (filters[k]) begin
      wr(A_FB_CTRL, fb_ctrl_word(filters[k][11:0]));
      if (k % 2 == 0) begin
        adc_skip = 1'b1;
      end else begin
        adc_extra = 1'b1;
      end
      wait_cycles(300);
      expect_irq(I_FB_RECENTRE);
      fb_latency = -1;
      check_status();
      check_irq();
      id = case_message();
      send_message(id);
      burst_after(300, f);
      wait_bursts_done();
      find_latency();
      check_status();
      check_irq();
    end
    wr(A_FB_CTRL, fb_ctrl_word(12'h424));

    // capture windows from the first sample, the second, and ending on the last
    offsets = '{0, 1, int'(v_params[8]) - 512};
    foreach (offsets[k]) begin
      wr(A_CAP_OFF, 32'(offsets[k]));
      id = case_message();
      send_message(id);
      burst_after(300, f);
      wait_bursts_done();
      find_latency();
      check_status();
      check_irq();
    end
    wr(A_CAP_OFF, v_params[9]);

    // a pass on the loopback capture gives a valid lag
    wr(A_ADAPT_CTRL, v_params[10]);
    wr(A_CLAMP, v_params[11]);
    wr(A_CMD, 32'h1);
    if (model_pass(lag_word, peak_word)) begin
      shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
      loop_valid = 1'b1;
    end
    pass_lag = lag_word;
    pass_peak = peak_word;
    expect_irq(I_ADAPT_DONE);
    wait_pass();
    check_pass_registers();
    check_status();
    check_irq();

    // two lost edges put a wrap check 10 cycles after the last: lock lost, then re-centred
    adc_skip = 1'b1;
    wait_cycles(12);
    adc_skip = 1'b1;
    wait_cycles(300);
    expect_irq(I_FB_LOST);
    expect_irq(I_FB_RECENTRE);
    recentred();
    fb_latency = -1;
    check_status();
    check_irq();

    // clearing FB_EN drops the lock without FB_LOST, and the capture stores zero feedback
    wr(A_CTRL, 32'h5);
    fb_steady = 1'b0;
    wait_cycles(100);
    check_status();
    check_irq();
    adc_run = 1'b0;
    wait_cycles(60);
    check_status();
    check_irq();
    adc_run = 1'b1;
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    check_capture_unlocked(512);
    check_status();
    check_irq();

    // Setting FB_EN again re-centres, and other separations keep S + 2. Each next S is written
    // while locked and waits for the re-centre, and the pass that follows it keeps the capture's S.
    separations = '{2, 6, 7, 4};
    wr(A_FB_CTRL, fb_ctrl_word(12'h420 | 12'(separations[0])));
    for (int k = 0; k < 4; k++) begin
      feedback_on();
      check_status();
      check_irq();
      if (k > 0) begin
        wr(A_CMD, 32'h1);
        if (model_pass(lag_word, peak_word)) begin
          shadow[A_LOOP] = {16'h0, loop_delay_of(int'(lag_word[8:0]))};
          loop_valid = 1'b1;
        end
        pass_lag = lag_word;
        pass_peak = peak_word;
        expect_irq(I_ADAPT_DONE);
        wait_pass();
        check_pass_registers();
        check_status();
        check_irq();
      end
      if (k < 3) begin
        wr(A_FB_CTRL, fb_ctrl_word(12'h420 | 12'(separations[k + 1])));
        fb_latency = -1;
        id = case_message();
        send_message(id);
        burst_after(300, f);
        wait_bursts_done();
        find_latency();
        check_status();
        check_irq();
        wr(A_CTRL, 32'h5);
        fb_locked = 1'b0;
        fb_steady = 1'b0;
      end
    end

    // a capture from sample 32868 of a long burst
    wr(A_CAP_OFF, 32'h0000_8064);
    id = new_message(35, 51);
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    find_latency();
    check_status();
    check_irq();

    // a burst that ends inside the capture window leaves the capture incomplete, so no pass follows
    wr(A_CAP_OFF, 32'(int'(v_params[8]) - 300));
    wr(A_CTRL, 32'hF);
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    wait_cycles(100);
    for (int n = 0; n < 300; n += 37) begin
      rd_check(A_CAP_REF + 14'(n), exp_x[cur_cap_offset + n], "CAPTURE_REF of an incomplete capture");
    end
    check_status();
    check_irq();
  endtask

  // reset of the clk_dac domain alone, in mid-traffic
  task automatic run_reset_dac();
    int offsets [$];
    int a;
    int b;
    int f;
    longint first;
    logic [31:0] data;
    logic [13:0] base;
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    logic [31:0] saved_gains [4][512];
    logic [31:0] seen [4][512];
    bit touched [4][512];
    bit match;
    int stop;
    start_up();
    setup_case("burst_a");
    f = int'(v_params[7]);
    wr(A_CTRL, 32'h1);
    do_time_sync();
    a = case_message();
    send_message(a);
    burst_after(300, f);
    first = sched[0].first;
    wait_cycles(300 + 700);

    // reset inside the burst, with a request and a start word held across it
    b = new_message(2, 21);
    @(negedge clk_dac);
    rst_dac_n = 1'b0;
    dac_grace_until = dac_cycle + 2;
    flush_at_grace = 1'b1;
    framer_queue.delete();
    shadow_reset();
    time_valid = 1'b0;
    msg_open = 1'b0;
    while (bb_ready) begin
      @(negedge clk_bb);
    end
    side_done = 0;
    fork
      begin
        wr(A_RESP, 32'h1234_5670);
        side_done++;
      end
      begin
        send_message(b);
        side_done++;
      end
    join_none
    wait_cycles(30);
    if (reg_ack) begin
      fail("register access answered while the clk_dac domain is in reset");
    end
    rst_dac_n = 1'b1;
    irq_expect = '0;
    wait (side_done == 2);
    rd_check(A_RESP, 32'h1234_5670, "write held across the reset");
    foreach (shadow[r]) begin
      if (reg_is_rw(14'(r))) begin
        rd_check(14'(r), shadow[r], "after rst_dac_n");
      end
    end
    check_result_registers_clear();
    check_status();
    check_irq();

    // no burst until the next time_sync
    write_case_registers();
    wr(A_CTRL, 32'h1);
    send_epoch(32'h0000_8000);
    wait_cycles(60);
    check_status();
    check_irq();
    do_time_sync();
    burst_after(300, f);
    wait_bursts_done();
    check_status();
    check_irq();

    // rst_dac_n at several offsets into a table write
    base = A_GAIN + 14'((pd_taps - 1) * 512);
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      wr(base + 14'({k[5:4], 2'b00, k[3:2], 1'b0, k[1:0]}), table_pattern(14'(k), 3));
    end
    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset += 2) begin
      side_done = 0;
      fork
        begin
          wr(base + 14'h0F3, table_pattern(14'(offset), 4));
          side_done++;
        end
      join_none
      @(posedge reg_req);
      wait_cycles(offset);
      @(negedge clk_dac);
      rst_dac_n = 1'b0;
      dac_grace_until = dac_cycle + 2;
      shadow_reset();
      time_valid = 1'b0;
      wait_cycles(5);
      rst_dac_n = 1'b1;
      wait (side_done == 1);
      irq_expect = '0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      a = int'({k[5:4], 2'b00, k[3:2], 1'b0, k[1:0]});
      rd_check(base + 14'(a), gain_mem[pd_taps - 1][a], "gain word after resets during a write");
    end

    // rst_dac_n during a pass: each update is whole or absent
    for (int n = 0; n < 512; n++) begin
      cap_ref[n] = v_x[(n * 3 + 200) % int'(v_params[8])];
      cap_fb[n] = {{4{cap_ref[(n + 500) % 512][31]}}, cap_ref[(n + 500) % 512][31:20],
                   {4{cap_ref[(n + 500) % 512][15]}}, cap_ref[(n + 500) % 512][15:4]};
      wr(A_CAP_REF + 14'(n), cap_ref[n]);
      wr(A_CAP_FB + 14'(n), cap_fb[n]);
    end
    touched_gains(touched);
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        if (touched[m][i] && !gain_known[m][i]) begin
          wr(A_GAIN + 14'(m * 512 + i), 32'h4000_0000);
        end
      end
    end
    /* verilator unroll_disable */
    for (int cut = 0; cut < 2; cut++) begin
      wr(A_ADAPT_CTRL, 32'h0000_0002 | (32'(8 + cut) << 8));
      wr(A_CLAMP, 32'h0000_7000);
      saved_gains = gain_mem;
      wr(A_CMD, 32'h1);
      wait_cycles(cut == 0 ? 700 : 1100);
      @(negedge clk_dac);
      rst_dac_n = 1'b0;
      dac_grace_until = dac_cycle + 2;
      wait_cycles(6);
      rst_dac_n = 1'b1;
      for (int m = 0; m < pd_taps; m++) begin
        for (int i = 0; i < 512; i++) begin
          if (touched[m][i]) begin
            rd(A_GAIN + 14'(m * 512 + i), seen[m][i]);
          end
        end
      end
      if (!model_corr(lag_word, peak_word)) begin
        fail("bench: reset-during-pass case has no valid lag");
      end
      gain_mem = saved_gains;
      stop = -1;
      for (int n = 0; n <= 512 && stop < 0; n++) begin
        match = 1'b1;
        for (int m = 0; m < pd_taps; m++) begin
          for (int i = 0; i < 512; i++) begin
            if (touched[m][i] && seen[m][i] !== gain_mem[m][i]) begin
              match = 1'b0;
            end
          end
        end
        if (match) begin
          stop = n;
        end else if (n < 512) begin
          model_update(n, int'(lag_word[8:0]));
        end
      end
      note($sformatf("reset during a pass left the updates of %0d pairs", stop));
      if (stop < 0) begin
        fail("gain tables after rst_dac_n during a pass match no prefix of the update");
      end
      for (int m = 0; m < pd_taps; m++) begin
        for (int i = 0; i < 512; i++) begin
          if (touched[m][i]) begin
            gain_mem[m][i] = seen[m][i];
          end
        end
      end
      shadow_reset();
      time_valid = 1'b0;
      irq_expect = '0;
    end
    check_result_registers_clear();
    check_status();
    check_irq();

    // rst_dac_n of one and of four cycles at each step of a burst's opening and end
    offsets = '{-22, -21, -20, -19, -18, -17, -16, -15, -14, -12, -11, -10, -9, -6, -1, 0, 1, 2130 - 3, 2130 - 2,
                2130 - 1, 2130, 2130 + 1, 2130 + 2};
    foreach (offsets[k]) begin
      write_case_registers();
      wr(A_IRQ_EN, 32'h0000_0FFF);
      wr(A_CTRL, 32'h1);
      do_time_sync();
      a = case_message();
      send_message(a);
      burst_after(300, f);
      first = sched[0].first;
      while (dac_cycle < first + offsets[k] - 1) begin
        @(negedge clk_dac);
      end
      dac_reset(k % 2 ? 1 : 4);
      wait_ready();
      check_result_registers_clear();
      rd_check(A_TAPS + 14'(4 * f + 2), taps_mem[4 * f + 2], "INTERP_TAPS after rst_dac_n");
      rd_check(A_GAIN + 14'(300), gain_mem[0][300], "GAIN after rst_dac_n");
      rd(A_CAP_REF + 14'(7), data);
      wait_cycles(50);
      check_status();
      check_irq();
    end

    // the tables still serve a burst
    write_case_registers();
    wr(A_IRQ_EN, 32'h0000_0FFF);
    wr(A_CTRL, 32'h1);
    do_time_sync();
    a = case_message();
    send_message(a);
    burst_after(300, f);
    wait_bursts_done();
    check_status();
    check_irq();
  endtask

  // reset of the clk_bb domain alone, in mid-message and mid-access
  task automatic run_reset_bb();
    int a;
    int c;
    int f;
    logic [31:0] data;
    start_up();
    setup_case("burst_a");
    f = int'(v_params[7]);
    wr(A_CTRL, 32'h1);
    do_time_sync();
    a = case_message();
    send_message(a);
    burst_after(1200, f);
    check_irq();

    // partial message and a write cut by the reset; the armed burst still goes out
    c = new_message(5, 32);
    send_word(K_START, msg_words[c][0]);
    send_word(K_MSG, msg_words[c][1]);
    side_done = 0;
    fork
      begin
        wr(A_RESP, 32'h0BAD_F00D);
        side_done++;
      end
    join_none
    repeat (3) @(negedge clk_bb);
    #3.0;
    rst_bb_n = 1'b0;
    bb_valid = 1'b0;
    expect_irq(I_MSG_ERROR);
    wait (side_done == 1);
    repeat (5) @(negedge clk_bb);

    // a request and a start word waiting as the reset ends
    bb_valid = 1'b1;
    bb_kind = K_START;
    bb_data = msg_words[c][0];
    rst_bb_n = 1'b1;
    fork
      rd(A_RESP, data, 1'b1);
      begin
        send_word(K_START, msg_words[c][0]);
        for (int w = 1; w < msg_len[c]; w++) begin
          send_word(w == msg_len[c] - 1 ? K_LAST : K_MSG, msg_words[c][w]);
        end
      end
    join
    if (data !== 32'h0BAD_F00D && data !== shadow[A_RESP]) begin
      fail($sformatf("RESP_DELAY %h after a write cut by rst_bb_n", data));
    end
    shadow[A_RESP] = data;
    framer_queue.push_back('{id: c, state: Q_WAITING});
    wait_cycles(40);
    check_status();
    wait_bursts_done();
    check_status();
    check_irq();

    // the message sent after the reset, then nothing is left
    burst_after(300, f);
    wait_bursts_done();
    burst_after(300, f);
    wait_cycles(60);
    check_status();
    check_irq();

    // rst_bb_n at each step of a write, then a read from the first cycle after the reset
    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset++) begin
      side_done = 0;
      fork
        begin
          wr(A_RESP, 32'h4000_0000 + 32'(offset));
          side_done++;
        end
      join_none
      @(posedge reg_req);
      repeat (offset) @(negedge clk_bb);
      #3.0;
      rst_bb_n = 1'b0;
      bb_valid = 1'b0;
      wait (side_done == 1);
      repeat (2) @(negedge clk_bb);
      rst_bb_n = 1'b1;
      rd(A_SEED, data, 1'b1);
      if (data !== shadow[A_SEED]) begin
        fail($sformatf("CODE_SEED %h in the first read after rst_bb_n, expected %h (reset %0d cycles into a write)",
                       data, shadow[A_SEED], offset));
      end
      rd(A_RESP, data);
      if (data !== 32'h4000_0000 + 32'(offset) && data !== shadow[A_RESP]) begin
        fail($sformatf("RESP_DELAY %h after a write cut by rst_bb_n", data));
      end
      shadow[A_RESP] = data;
    end
    check_status();
    check_irq();

    // a reset in the middle of a burst leaves it alone
    a = case_message();
    send_message(a);
    burst_after(300, f);
    wait_cycles(800);
    bb_reset(6);
    wait_ready();
    rd_check(A_CTRL, 32'h1, "CTRL after rst_bb_n");
    wait_bursts_done();
    check_status();
    check_irq();
  endtask

  // reset of the clk_adc domain alone, during a capture
  task automatic run_reset_adc();
    int a;
    int f;
    start_up();
    setup_case("burst_a");
    f = int'(v_params[7]);
    wr(A_CTRL, 32'h5);
    do_time_sync();
    feedback_on();
    check_irq();
    a = case_message();
    send_message(a);
    burst_after(300, f);
    wait_bursts_done();
    find_latency();
    check_status();
    check_irq();

    // rst_adc_n inside the capture window: no capture, no pass
    wr(A_CTRL, 32'hF);
    a = case_message();
    send_message(a);
    burst_after(300, f);
    while (dac_cycle < sched[0].first + longint'(shadow[A_CAP_OFF][15:0]) + 100) begin
      @(negedge clk_dac);
    end
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    fb_locked = 1'b0;
    fb_steady = 1'b0;
    wait_cycles(30);
    if (cur_len == 0) begin
      fail("bench: no burst running");
    end
    rst_adc_n = 1'b1;
    wait_bursts_done();
    fb_locked = 1'b1;
    fb_latency = -1;
    recentred();
    expect_irq(I_FB_LOST);
    expect_irq(I_FB_RECENTRE);
    check_status();
    check_irq();
    fb_steady = 1'b1;

    // capture again after the re-centre, then an automatic pass
    wr(A_CTRL, 32'h7);
    a = case_message();
    send_message(a);
    burst_after(300, f);
    wait_bursts_done();
    find_latency();
    check_status();
    check_irq();
    wr(A_CTRL, 32'hF);
    a = case_message();
    send_message(a);
    burst_after(300, f);
    wait_bursts_done();
    wait_pass();
    check_pass_registers();
    check_status();
    check_irq();

    // capture table writes leave CAPTURE_VALID set
    wr(A_CAP_REF + 14'd3, 32'h1234_5678);
    wr(A_CAP_FB + 14'd500, 32'h8765_4321);
    rd_check(A_CAP_REF + 14'd3, 32'h1234_5678, "CAPTURE_REF after a write");
    rd_check(A_CAP_FB + 14'd500, 32'h8765_4321, "CAPTURE_FB after a write");
    check_status();
    check_irq();

    // rst_adc_n with FB_EN at 0: no FB_LOST, and setting FB_EN re-centres
    wr(A_CTRL, 32'h1);
    fb_locked = 1'b0;
    fb_steady = 1'b0;
    wait_cycles(50);
    check_status();
    check_irq();
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    wait_cycles(30);
    rst_adc_n = 1'b1;
    wait_cycles(100);
    check_status();
    check_irq();
    feedback_on();
    check_status();
    check_irq();
  endtask

  // the last burst against the bench model with the rails in the given order
  function automatic void check_orientation(bit swap, string what);
    int differ;
    differ = 0;
    for (int j = 0; j < cur_len; j++) begin
      if (seen_dac[j] !== port_order(exp_dac[j], swap)) begin
        fail($sformatf("%s: burst sample %0d %h, expected %h with IQ_SWAP %0d", what, j, seen_dac[j],
                       port_order(exp_dac[j], swap), swap));
        return;
      end
      if (exp_dac[j][27:14] != exp_dac[j][13:0]) begin
        differ++;
      end
    end
    if (differ == 0) begin
      fail($sformatf("bench: %s has no sample with dac_i and dac_q apart", what));
    end
  endfunction

  // IQ_SWAP on the DAC port, held for a whole burst, and cleared by rst_dac_n
  task automatic run_iq_swap();
    int id;
    int next;
    int f;
    int len;
    int open_bursts;
    longint first;
    longint request;
    longint acknowledge;
    logic [31:0] written;
    logic [27:0] swapped;
    logic [31:0] data;
    start_up();
    setup_case("burst_a");
    f = int'(v_params[7]);
    len = int'(v_params[8]);

    // the case's burst with the rails exchanged, its capture as without IQ_SWAP
    wr(A_CTRL, 32'h15);
    rd_check(A_CTRL, 32'h15, "TX_EN, CAP_EN and IQ_SWAP");
    board_swap = 1'b1;
    do_time_sync();
    feedback_on();
    check_irq();
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    for (int j = 0; j < len; j++) begin
      swapped = {v_dac[j][13:0], v_dac[j][27:14]};
      if (seen_dac[j] !== swapped) begin
        fail($sformatf("case %s with IQ_SWAP, sample %0d: dac_i %0d dac_q %0d, expected %0d %0d", case_name, j,
                       $signed(seen_dac[j][27:14]), $signed(seen_dac[j][13:0]), $signed(swapped[27:14]),
                       $signed(swapped[13:0])));
        break;
      end
    end
    find_latency();
    check_status();
    check_irq();

    // feedback off for the bursts that follow
    wr(A_CTRL, 32'h11);
    fb_steady = 1'b0;
    wait_cycles(50);
    check_status();
    check_irq();

    // written inside a burst, IQ_SWAP leaves that burst alone and reaches the next
    for (int k = 0; k < 2; k++) begin
      id = case_message();
      send_message(id);
      burst_after(300, f);
      first = sched[0].first;
      while (dac_cycle < first + 900) begin
        @(negedge clk_bb);
      end
      wr(A_CTRL, k == 0 ? 32'h1 : 32'h11);
      if (acc_start_cycle <= first || acc_end_cycle >= first + len - 1) begin
        fail($sformatf("bench: CTRL write from cycle %0d to %0d, burst from %0d to %0d", acc_start_cycle,
                       acc_end_cycle, first, first + len - 1));
      end
      wait_bursts_done();
      check_orientation(k == 0, "burst with IQ_SWAP written inside it");
      id = case_message();
      send_message(id);
      burst_after(300, f);
      wait_bursts_done();
      check_orientation(k == 1, "burst after IQ_SWAP was written");
    end
    check_status();
    check_irq();

    // Two writes in each burst, their requests one cycle nearer to its first and to its last
    // sample from one burst to the next. A burst that opens between request and acknowledge may
    // take either value. The requests rise on clk_bb edges, so the burst moves by up to two
    // clk_dac cycles against them to reach every cycle of the write.
    // The Q code seed 0x402 starts and ends the case's message with opposite I and Q chips, so
    // that the first and last three samples show the order of the rails.
    wr(A_SEED, {16'h0402, v_params[2][15:0]});
    open_bursts = 0;
    for (int k = 0; k < 48; k++) begin
      id = case_message();
      send_message(id);
      wait_cycles(k % 3);
      burst_after(300, f);
      first = sched[0].first;
      while (dac_cycle < first - 15 + k / 3) begin
        @(negedge clk_bb);
      end
      written = swap_value ? 32'h1 : 32'h11;
      wr(A_CTRL, written, 1'b1);
      request = acc_start_cycle;
      acknowledge = acc_end_cycle;
      while (dac_cycle < first + len - 16 + k / 3) begin
        @(negedge clk_bb);
      end
      wr(A_CTRL, swap_value ? 32'h1 : 32'h11, 1'b1);
      wait_bursts_done();
      if (k == 0) begin
        for (int j = 0; j < 3; j++) begin
          if (port_order(exp_dac[j], 1'b1) == exp_dac[j] ||
              port_order(exp_dac[len - 1 - j], 1'b1) == exp_dac[len - 1 - j]) begin
            fail($sformatf("bench: burst sample %0d or %0d has dac_i equal to dac_q", j, len - 1 - j));
          end
        end
      end
      if (request <= first && acknowledge >= first) begin
        open_bursts++;
        note($sformatf("burst opened in cycle %0d of a CTRL write lasting %0d: %s IQ_SWAP", first - request,
                       acknowledge - request, cur_swap == written[4] ? "new" : "old"));
      end
    end
    note($sformatf("%0d of 48 bursts opened while IQ_SWAP was being written", open_bursts));
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    check_orientation(swap_value, "burst after the last write");
    wr(A_SEED, v_params[2]);
    check_status();
    check_irq();

    // a board that exchanges the rails again gives the automatic pass the loopback of any board
    wr(A_CTRL, 32'h1D);
    feedback_on();
    check_irq();
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    check_orientation(1'b1, "captured burst with IQ_SWAP");
    wait_pass();
    check_pass_registers();
    if (!pass_lag[31]) begin
      fail($sformatf("ADAPT_LAG %h: no valid lag on a board that exchanges the rails", pass_lag));
    end
    check_status();
    check_irq();
    wr(A_CTRL, 32'h11);
    fb_steady = 1'b0;
    board_swap = 1'b0;
    wait_cycles(50);
    check_status();
    check_irq();

    // rst_dac_n inside a burst sent with IQ_SWAP, with the next burst armed
    if (!swap_value) begin
      wr(A_CTRL, 32'h11);
    end
    id = case_message();
    next = case_message();
    send_message(id);
    send_message(next);
    burst_after(300, f);
    first = sched[0].first;
    while (dac_cycle < first + 20) begin
      @(negedge clk_dac);
    end
    send_epoch(epoch_for(first + len + 300, f));
    while (dac_cycle < first + 700) begin
      @(negedge clk_dac);
    end
    dac_reset(4);

    // the first access after the reset finds IQ_SWAP cleared
    @(negedge clk_bb);
    rd(A_CTRL, data, 1'b1);
    if (data !== 32'h0) begin
      fail($sformatf("CTRL %h in the first read after rst_dac_n, IQ_SWAP set before it", data));
    end
    foreach (shadow[r]) begin
      if (reg_is_rw(14'(r))) begin
        rd_check(14'(r), shadow[r], "after rst_dac_n");
      end
    end
    check_result_registers_clear();
    check_status();
    check_irq();
    write_case_registers();
    wr(A_IRQ_EN, 32'h0000_0FFF);
    wr(A_CTRL, 32'h1);
    do_time_sync();
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    check_orientation(1'b0, "first burst after rst_dac_n");
    check_status();
    check_irq();

    // a CTRL write in the first cycle after rst_dac_n is kept, and the next burst takes it
    wr(A_CTRL, 32'h10);
    dac_reset(4);
    @(negedge clk_bb);
    wr(A_CTRL, 32'h11, 1'b1);
    rd_check(A_CTRL, 32'h11, "written in the first cycle after rst_dac_n");
    write_case_registers();
    wr(A_IRQ_EN, 32'h0000_0FFF);
    do_time_sync();
    id = case_message();
    send_message(id);
    burst_after(300, f);
    wait_bursts_done();
    check_orientation(1'b1, "burst after a CTRL write in the first cycle after rst_dac_n");
    check_status();
    check_irq();
  endtask

  // sustained bursts with automatic passes on the loopback
  task automatic run_workload();
    int ids [2];
    int f;
    int bursts = 6;
    void'($value$plusargs("bursts=%d", bursts));
    start_up();
    setup_case("burst_a", 1'b0, 1'b1);
    f = int'(v_params[7]);
    ids[0] = case_message();
    ids[1] = new_message(int'(v_params[0]), 41);
    wr(A_CTRL, 32'h5);
    do_time_sync();
    feedback_on();
    check_irq();

    // first burst finds the capture latency
    send_message(ids[0]);
    burst_after(300, f);
    wait_bursts_done();
    find_latency();
    check_status();
    check_irq();

    wr(A_CTRL, 32'hF);
    send_message(ids[1]);
    burst_after(200, f);
    for (int k = 0; k < bursts; k++) begin
      wait_bursts_done();
      if (k + 1 < bursts) begin
        send_message(ids[k % 2]);
      end
      wait_pass();
      check_pass_registers();
      if (k + 1 < bursts) begin
        burst_after(120, f);
      end
    end
    check_status();
    check_irq();
    check_gains(top_gain_index() + 8 > 511 ? 511 : top_gain_index() + 8);
    $display("FIGURE adapt_cycles %0d", longest_pass);
    $display("FIGURE burst_gap_cycles %0d", gap_cycles);
    $display("FIGURE cycles %0d", dac_cycle);
  endtask

  // bench model against every case, without the design
  task automatic run_model();
    string cases [8] = '{"burst_a", "burst_b", "burst_c", "centre_f0", "centre_f4", "centre_f12", "adapt_runs",
                         "adapt_noise"};
    logic [31:0] lag_word;
    logic [31:0] peak_word;
    bit valid;
    /* verilator unroll_disable */
    for (pd_taps = 2; pd_taps <= 4; pd_taps++) begin
      /* verilator unroll_disable */
      foreach (cases[c]) begin
        if (c < 6) begin
          load_case(cases[c]);
          use_case_tables();
          check_model_against_case(int'(v_params[7]));
        end else begin
          load_case(cases[c], 1'b1);
          use_case_tables();
          shadow[A_ADAPT_CTRL] = v_params[10];
          shadow[A_CLAMP] = v_params[11];
          for (int n = 0; n < 512; n++) begin
            cap_ref[n] = v_cap_ref[n];
            cap_fb[n] = v_cap_fb[n];
          end
          valid = model_pass(lag_word, peak_word);
          if (lag_word !== v_adapt[0] || peak_word !== v_adapt[1]) begin
            fail($sformatf("bench model: case %s lag %h peak %h, vectors %h %h", cases[c], lag_word, peak_word,
                           v_adapt[0], v_adapt[1]));
          end
          for (int m = 0; m < pd_taps; m++) begin
            for (int k = 0; k < 512; k++) begin
              if (gain_mem[m][k] !== v_gain_out[m * 512 + k]) begin
                fail($sformatf("bench model: case %s tap %0d gain %0d %h, vectors %h", cases[c], m, k,
                               gain_mem[m][k], v_gain_out[m * 512 + k]));
              end
            end
          end
        end
        note($sformatf("bench model agrees with case %s at PD_TAPS %0d", cases[c], pd_taps));
      end
    end
  endtask

  // bench copies set straight from the case
  function automatic void use_case_tables();
    for (int k = 0; k < 2048; k++) begin
      taps_mem[k] = v_taps[k];
      taps_known[k] = 1'b1;
      gain_mem[k / 512][k % 512] = v_gain[k];
      gain_known[k / 512][k % 512] = 1'b1;
    end
  endfunction

  task automatic run_test();
    case (test_name)
      "timing": run_timing();
      "messages": run_messages();
      "epochs": run_epochs();
      "registers": run_registers();
      "adapt": run_adapt();
      "feedback": run_feedback();
      "reset_dac": run_reset_dac();
      "reset_bb": run_reset_bb();
      "reset_adc": run_reset_adc();
      "workload": run_workload();
      "iq_swap": run_iq_swap();
      "model": run_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 20_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    $display("ERROR watchdog: run did not end within %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    for (int a = 0; a < 2048; a++) begin
      taps_known[a] = 1'b0;
    end
    /* verilator unroll_disable */
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 512; i++) begin
        gain_known[m][i] = 1'b0;
      end
    end
    run_test();
    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
