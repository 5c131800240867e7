module capture_phase_tb;

  // registers
  localparam logic [13:0] A_ID = 14'h000;
  localparam logic [13:0] A_CTRL = 14'h001;
  localparam logic [13:0] A_STATUS = 14'h002;
  localparam logic [13:0] A_IRQ = 14'h003;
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
  localparam logic [13:0] A_TAPS = 14'h1000;
  localparam logic [13:0] A_GAIN = 14'h2000;
  localparam logic [13:0] A_CAP_FB = 14'h3200;

  localparam int I_BURST_DONE = 0;
  localparam int I_EPOCH_LATE = 1;
  localparam int I_EPOCH_DROPPED = 2;
  localparam int I_BURST_OVERLAP = 3;
  localparam int I_ADAPT_DONE = 6;
  localparam int I_FB_RECENTRE = 8;
  localparam int I_FB_LOST = 9;
  localparam int I_CAPTURE_DONE = 11;

  localparam int S_ADAPT_BUSY = 3;
  localparam int S_LOOP_VALID = 4;
  localparam int S_FB_LOCKED = 5;
  localparam int S_CAPTURE_VALID = 6;

  localparam logic [1:0] K_MSG = 2'd0;
  localparam logic [1:0] K_START = 2'd1;
  localparam logic [1:0] K_LAST = 2'd2;
  localparam logic [1:0] K_EPOCH = 2'd3;

  // bench settings
  localparam int PHASES = 16;
  localparam int RECENTRES = 8;
  localparam int CAP_OFFSET = 600;
  localparam int LOOP_CYCLES = 3;
  localparam int LAG_BASE = 4;
  localparam int EPOCH_LEAD = 300;
  localparam int MESSAGE_WORDS = 2;
  localparam int BURST_SAMPLES = (32 * MESSAGE_WORDS + 7) * 30;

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
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // Both feedback-side clocks come from one process on a grid of sixteenths of a clk_dac
  // cycle, so at phase 0 the clk_adc and clk_dac edges fall in the same time step and
  // neither is ordered behind the other. A sixteenth is 511 ps, a period 8.176 ns.
  localparam realtime SIXTEENTH = 0.511;
  localparam int HISTORY = 64;

  int          tick = 0;
  longint      dac_edges = 0;
  int          adc_phase = 0;
  bit          adc_run = 1'b1;
  bit          loopback = 1'b0;
  logic [27:0] dac_history [HISTORY];

  // ADC data for the clk_adc edge that follows clk_dac edge k: the edge count itself, or the
  // DAC sample shown after edge k - LOOP_CYCLES
  task automatic drive_adc(input longint k);
    logic [27:0] sample;
    if (loopback) begin
      sample = dac_history[int'((k - LOOP_CYCLES) % HISTORY)];
      adc_i = sample[27:16];
      adc_q = sample[13:2];
    end else begin
      adc_i = k[11:0];
      adc_q = k[23:12];
    end
  endtask

  initial begin
    forever begin
      #(SIXTEENTH);
      tick = (tick + 1) % 16;
      if (tick == 0) begin
        clk_dac = 1'b1;
        dac_edges++;
      end
      if (tick == 8) begin
        dac_history[int'(dac_edges % HISTORY)] = dac_valid ? {dac_i, dac_q} : 28'h0;
        clk_dac = 1'b0;
      end
      if (tick == adc_phase && adc_run) begin
        clk_adc = 1'b1;
      end

      // data changes half a cycle ahead of the sampling edge
      if (tick == (adc_phase + 8) % 16 && clk_adc) begin
        clk_adc = 1'b0;
        drive_adc(dac_edges + (adc_phase < 8 ? 1 : 0));
      end
    end
  end

  initial begin
    forever begin
      #10.0;
      clk_bb = ~clk_bb;
    end
  end

  // burst seen at the DAC port, as the clk_dac edges after which it starts and ends
  longint burst_first = -1;
  longint burst_last = -1;
  bit     dac_valid_last = 1'b0;

  always @(negedge clk_dac) begin
    if (dac_valid && !dac_valid_last) begin
      burst_first = dac_edges;
    end
    if (!dac_valid && dac_valid_last) begin
      burst_last = dac_edges - 1;
    end
    dac_valid_last = dac_valid;
  end

  // register port
  int reg_timeout = 4000;

  task automatic reg_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_bb);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    rdata = 32'h0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of 0x%h", write ? "write" : "read", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (reg_error) begin
      fail($sformatf("reg_error on %s of 0x%h", write ? "write" : "read", addr));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (waited > 200) begin
        fail("reg_ack stays high after reg_req fell");
        break;
      end
    end while (reg_ack);
  endtask

  task automatic wr(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic rd(input logic [13:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  // IRQ_STATUS against the events that must and must not have happened, then cleared
  task automatic check_irq(input logic [11:0] required, input logic [11:0] forbidden, input string when);
    logic [31:0] data;
    rd(A_IRQ, data);
    if ((data[11:0] & required) != required || (data[11:0] & forbidden) != 0) begin
      fail($sformatf("IRQ_STATUS %h %s, expected bits %h set and %h clear", data, when, required, forbidden));
    end
    if (data != 0) begin
      wr(A_IRQ, data);
    end
  endtask

  // stream port
  task automatic send_word(input logic [1:0] kind, input logic [31:0] data);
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
      if (taken) begin
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail("bb_ready stays low");
        break;
      end
    end
    bb_valid = 1'b0;
    bb_kind = 2'd0;
    bb_data = 32'h0;
  endtask

  int message_count = 0;

  task automatic send_message();
    for (int w = 0; w < MESSAGE_WORDS; w++) begin
      send_word(w == 0 ? K_START : (w == MESSAGE_WORDS - 1 ? K_LAST : K_MSG),
                32'h9E3779B9 * 32'(message_count * 131 + w + 1));
    end
    message_count++;
  endtask

  // time base
  longint sync_edge = 0;

  task automatic do_time_sync();
    @(negedge clk_dac);
    time_sync = 1'b1;
    @(negedge clk_dac);
    sync_edge = dac_edges;
    time_sync = 1'b0;
  endtask

  task automatic reset_all();
    rst_dac_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_bb_n = 1'b0;
    repeat (8) @(negedge clk_bb);
    @(negedge clk_dac);
    rst_dac_n = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_bb);
    rst_bb_n = 1'b1;
    for (int waited = 0; !bb_ready; waited++) begin
      @(negedge clk_bb);
      if (waited > 200) begin
        fail("bb_ready does not rise after reset");
        break;
      end
    end
  endtask

  // Tap 0 of each interpolator phase used at f = 0 holds its own level and sign, and the
  // other taps are zero, so x(j) changes from sample to sample and the correlation has one
  // clear peak. G_0 is unity and the memory taps are zero, so a pass at the right lag leaves
  // the gains as they are.
  int pd_taps = 3;

  task automatic load_tables();
    logic [31:0] hash;
    int level;
    for (int p = 0; p < 480; p += 16) begin
      hash = 32'h9E3779B9 * 32'(p + 7);
      level = 6000 + int'(hash[23:8] % 16'd10000);
      level = hash[31] ? -level : level;
      wr(A_TAPS + 14'(4 * p), {16'h0, 16'(level)});
      for (int w = 1; w < 4; w++) begin
        wr(A_TAPS + 14'(4 * p + w), 32'h0);
      end
    end
    for (int m = 0; m < pd_taps; m++) begin
      for (int i = 0; i < 512; i++) begin
        wr(A_GAIN + 14'(512 * m + i), m == 0 ? 32'h4000_0000 : 32'h0);
      end
    end
  endtask

  // the specified capture latency in sixteenths
  function automatic int separation_of(int field);
    return field < 2 || field > 6 ? 4 : field;
  endfunction

  function automatic int latency_of(int fb_phase, int separation);
    return 16 * (separation_of(separation) + 2) - fb_phase;
  endfunction

  // S and FB_PHASE as written, and as the read side uses them from the last re-centre on
  int written_phase = 0;
  int written_separation = 4;
  int active_phase = 0;
  int active_separation = 4;

  task automatic write_fb_ctrl(input int fb_phase, input int separation);
    logic [31:0] data;
    wr(A_FB_CTRL, (32'(fb_phase) << 12) | 32'h0000_0420 | 32'(separation));
    rd(A_FB_CTRL, data);
    if (data != ((32'(fb_phase) << 12) | 32'h0000_0420 | 32'(separation))) begin
      fail($sformatf("FB_CTRL reads %h, FB_PHASE %0d and S %0d written", data, fb_phase, separation));
    end
    written_phase = fb_phase;
    written_separation = separation;
  endtask

  // a valid lag sets LOOP_VALID, and neither a re-centre nor a burst clears it
  bit loop_valid = 1'b0;

  // one burst of a new message, with the epoch placed so that t1 lies EPOCH_LEAD cycles
  // ahead and the phase offset is 0
  task automatic run_burst(output longint first);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] path;
    logic [27:0] t1;
    logic [31:0] epoch;
    longint due;

    send_message();
    repeat (40) @(negedge clk_dac);
    rd(A_STATUS, status);
    path = 32'h0;
    if (status[S_LOOP_VALID]) begin
      rd(A_LOOP, data);
      path = {{16{data[15]}}, data[15:0]};
    end

    burst_first = -1;
    burst_last = -1;
    t1 = 28'(dac_edges - sync_edge + EPOCH_LEAD);
    epoch = {t1 + 28'd120, 4'h0} + path;
    due = sync_edge + longint'(t1);
    send_word(K_EPOCH, epoch);
    repeat (40) @(negedge clk_dac);
    rd(A_BURST_START, data);
    if (data !== {4'h0, t1}) begin
      fail($sformatf("BURST_START %h, expected %h", data, {4'h0, t1}));
    end

    while (burst_last < 0 && dac_edges < due + BURST_SAMPLES + 400) begin
      @(negedge clk_dac);
    end
    first = burst_first;
    if (burst_first != due || burst_last != due + BURST_SAMPLES - 1) begin
      fail($sformatf("burst seen from cycle %0d to %0d, expected %0d to %0d", burst_first, burst_last, due,
                     due + BURST_SAMPLES - 1));
    end
    repeat (20) @(negedge clk_dac);
    rd(A_STATUS, status);
    if (!status[S_CAPTURE_VALID] || !status[S_FB_LOCKED] || status[S_LOOP_VALID] != loop_valid) begin
      fail($sformatf("STATUS %h after the burst, CAPTURE_VALID, FB_LOCKED and LOOP_VALID %0d expected", status,
                     loop_valid));
    end
    check_irq((12'h1 << I_BURST_DONE) | (12'h1 << I_CAPTURE_DONE),
              (12'h1 << I_EPOCH_LATE) | (12'h1 << I_EPOCH_DROPPED) | (12'h1 << I_BURST_OVERLAP) |
              (12'h1 << I_FB_RECENTRE) | (12'h1 << I_FB_LOST), "after a burst");
  endtask

  // FB_EN off and on, so the read side re-centres on the next wrap and takes up S and FB_PHASE
  task automatic recentre();
    logic [31:0] status;
    bit locked;
    wr(A_CTRL, 32'h5);
    repeat (16 + $urandom_range(15)) @(negedge clk_dac);
    check_irq(12'h0, 12'h1 << I_FB_LOST, "after FB_EN was cleared");
    wr(A_CTRL, 32'h7);
    locked = 1'b0;
    for (int k = 0; k < 20 && !locked; k++) begin
      rd(A_STATUS, status);
      locked = status[S_FB_LOCKED];
    end
    if (!locked) begin
      fail("FB_LOCKED does not rise after FB_EN was set");
    end
    if (status[S_LOOP_VALID] != loop_valid) begin
      fail($sformatf("STATUS %h after the re-centre, LOOP_VALID %0d expected", status, loop_valid));
    end
    check_irq(12'h1 << I_FB_RECENTRE, 12'h1 << I_FB_LOST, "after FB_EN was set");
    active_phase = written_phase;
    active_separation = written_separation;
  endtask

  // Every captured feedback word carries the clk_adc edge that sampled it, and is stored
  // beside x(CAP_OFFSET + n), which the interpolator output register loaded at the edge
  // 10 cycles ahead of its DAC sample.
  task automatic measure_latency(input longint first, output int measured, output int slips);
    logic [31:0] word;
    longint sampled;
    longint loaded;
    int edges;
    measured = -1;
    slips = 0;
    for (int n = 0; n < 512; n++) begin
      rd(A_CAP_FB + 14'(n), word);
      sampled = longint'({word[11:0], word[27:16]});
      loaded = first + CAP_OFFSET + n - 10;
      edges = int'(loaded - sampled);
      if (word[31:28] != {4{word[27]}} || word[15:12] != {4{word[11]}}) begin
        fail($sformatf("CAPTURE_FB[%0d] %h is not sign-extended from 12 bits", n, word));
      end
      if (n == 0) begin
        measured = 16 * edges - adc_phase;
      end else if (16 * edges - adc_phase != measured) begin
        if (slips == 0) begin
          fail($sformatf("CAPTURE_FB[%0d] gives latency %0d, CAPTURE_FB[0] %0d", n, 16 * edges - adc_phase,
                         measured));
        end
        slips++;
      end
    end
  endtask

  // The latency at the pins differs from L by the error of FB_PHASE plus whole cycles. The bench
  // programs FB_PHASE at most one sixteenth from the clk_adc phase, so only the right cycle passes.
  function automatic bit latency_holds(int measured, int specified);
    return measured - specified <= 1 && specified - measured <= 1;
  endfunction

  // a burst on the loopback, stored in the capture tables
  task automatic capture_loopback();
    longint first;
    loopback = 1'b1;
    run_burst(first);
    loopback = 1'b0;
  endtask

  // A pass on the capture taken with S and FB_PHASE at separation and fb_phase. The loopback
  // adds LOOP_CYCLES whole cycles and the clk_adc phase, and the read side S + 2 cycles less
  // that phase, so the lag is whole.
  task automatic run_pass(input int fb_phase, input int separation, output int lag, output int loop_delay);
    logic [31:0] data;
    logic [31:0] status;
    int waited;
    int expected_lag;
    int expected_delay;

    // a pass that writes nothing leaves this value
    wr(A_LOOP, 32'h0000_7FFF);
    wr(A_CMD, 32'h1);
    waited = 0;
    do begin
      rd(A_STATUS, status);
      waited++;
      if (waited > 200) begin
        fail("adaptation pass does not end");
        break;
      end
    end while (status[S_ADAPT_BUSY]);
    check_irq(12'h1 << I_ADAPT_DONE, (12'h1 << I_FB_RECENTRE) | (12'h1 << I_FB_LOST), "after the pass");

    rd(A_LAG, data);
    lag = int'(data[8:0]);
    if (!data[31]) begin
      fail($sformatf("ADAPT_LAG %h: no valid lag on the loopback", data));
    end
    loop_valid = loop_valid | data[31];
    rd(A_LOOP, data);
    loop_delay = int'($signed(data[15:0]));
    if (!status[S_LOOP_VALID]) begin
      fail($sformatf("STATUS %h after the pass, LOOP_VALID expected", status));
    end

    expected_lag = 10 + LOOP_CYCLES + separation_of(separation) + 2;
    if (lag != expected_lag) begin
      fail($sformatf("ADAPT_LAG %0d, the loopback gives %0d at S %0d", lag, expected_lag, separation));
    end
    expected_delay = 16 * (lag - 10) - latency_of(fb_phase, separation);
    if (loop_delay != expected_delay) begin
      fail($sformatf("LOOP_DELAY %0d, 16 (lag - 10) - L gives %0d (lag %0d, capture's S %0d FB_PHASE %0d, L %0d)",
                     loop_delay, expected_delay, lag, separation, fb_phase, latency_of(fb_phase, separation)));
    end
  endtask

  // summary
  int recentres_run = 0;
  int passes_run = 0;
  int phases_failed = 0;
  int latency_failures = 0;
  int pass_failures = 0;
  int hold_failures = 0;

  // S and FB_PHASE written while locked: the latency and the pass on a capture taken then keep the
  // old values, the next re-centre takes up the new ones, and a pass on a capture taken after it uses
  // them even when they are written over before the pass
  task automatic hold_check(input int phase, output string report);
    int fb_phase;
    int separation;
    int next_phase;
    int next_separation;
    int lag;
    int loop_delay;
    int measured;
    int slips;
    int errors_then;
    longint first;
    errors_then = errors;
    fb_phase = active_phase;
    separation = separation_of(active_separation);
    next_phase = fb_phase == 15 ? 14 : fb_phase + 1;
    next_separation = (phase % 2 == 0 && separation < 6) || separation <= 2 ? separation + 1 : separation - 1;

    write_fb_ctrl(next_phase, next_separation);
    capture_loopback();
    recentre();
    recentres_run++;
    run_pass(fb_phase, separation, lag, loop_delay);
    passes_run++;
    report = $sformatf("hold FB_PHASE %2d S %0d: lag %0d LOOP_DELAY %0d, then", next_phase, next_separation, lag,
                       loop_delay);

    run_burst(first);
    measure_latency(first, measured, slips);
    if (!latency_holds(measured, latency_of(next_phase, next_separation)) || slips != 0) begin
      fail($sformatf("phase %0d after FB_PHASE %0d and S %0d took effect: capture latency %0d sixteenths, L %0d",
                     phase, next_phase, next_separation, measured, latency_of(next_phase, next_separation)));
    end

    capture_loopback();
    write_fb_ctrl(fb_phase, separation);
    run_pass(next_phase, next_separation, lag, loop_delay);
    passes_run++;
    report = {report, $sformatf(" L %3d measured %3d lag %0d LOOP_DELAY %0d",
                                latency_of(next_phase, next_separation), measured, lag, loop_delay)};
    hold_failures += errors != errors_then ? 1 : 0;
  endtask

  task automatic run_phase(input int phase, input int fb_phase, input int separation);
    int specified;
    int measured;
    int slips;
    int lag;
    int loop_delay;
    int errors_before;
    int errors_then;
    int lowest;
    int highest;
    int bad_latency;
    string lags;
    string delays;
    string held;
    errors_before = errors;
    specified = latency_of(fb_phase, separation);
    lowest = 1 << 20;
    highest = -(1 << 20);
    bad_latency = 0;
    lags = "";
    delays = "";
    held = "";

    // new clk_adc phase while the read side is off
    wr(A_CTRL, 32'h5);
    @(negedge clk_adc);
    adc_run = 1'b0;
    repeat (3) @(negedge clk_dac);
    adc_phase = phase;
    adc_run = 1'b1;
    repeat (8) @(negedge clk_dac);
    write_fb_ctrl(fb_phase, separation);

    for (int r = 0; r < RECENTRES; r++) begin
      longint first;
      recentre();
      recentres_run++;
      run_burst(first);
      measure_latency(first, measured, slips);
      lowest = measured < lowest ? measured : lowest;
      highest = measured > highest ? measured : highest;
      if (!latency_holds(measured, specified)) begin
        fail($sformatf("phase %0d re-centre %0d: capture latency %0d sixteenths, specified %0d", phase, r, measured,
                       specified));
      end
      if (!latency_holds(measured, specified) || slips != 0) begin
        bad_latency++;
      end
      if (verbose) begin
        $display("  phase %2d re-centre %0d: latency %0d, %0d slips", phase, r, measured, slips);
      end

      // a pass on the last re-centre of each half, and the hold check after the first
      if (r % (RECENTRES / 2) == RECENTRES / 2 - 1) begin
        errors_then = errors;
        capture_loopback();
        run_pass(fb_phase, separation, lag, loop_delay);
        passes_run++;
        pass_failures += errors != errors_then ? 1 : 0;
        lags = {lags, $sformatf(" %0d", lag)};
        delays = {delays, $sformatf(" %0d", loop_delay)};
        if (r < RECENTRES / 2) begin
          hold_check(phase, held);
        end
      end
    end
    latency_failures += bad_latency;

    $display("phase %2d  FB_PHASE %2d  %s  L %3d  measured %3d..%3d  lag%s  LOOP_DELAY%s  %s  %s", phase, fb_phase,
             fb_phase >= 6 && fb_phase <= 13 ? "rise" : "fall", specified, lowest, highest, lags, delays, held,
             errors == errors_before ? "ok" : $sformatf("FAIL (%0d)", errors - errors_before));
    if (errors != errors_before) begin
      phases_failed++;
    end
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 200_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("run did not end within %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] id;
    int offset;
    int separation;
    int seed;
    offset = 0;
    separation = 4;
    seed = 0;
    void'($value$plusargs("fb_phase_offset=%d", offset));
    void'($value$plusargs("separation=%d", separation));
    void'($value$plusargs("verilator+seed+%d", seed));
    verbose = $test$plusargs("verbose");
    $display("capture phase: S %0d, FB_PHASE = clk_adc phase + %0d, %0d re-centres and a hold check a phase, seed %0d",
             separation, offset, RECENTRES, seed);

    adc_valid = 1'b1;
    reset_all();
    rd(A_ID, id);
    pd_taps = int'(id[7:0]);
    if (id[31:8] !== 24'h545801 || pd_taps < 2 || pd_taps > 4) begin
      fail($sformatf("ID %h", id));
      pd_taps = 2;
    end
    load_tables();
    wr(A_SPREAD, 32'h0);
    wr(A_SEED, 32'h0123_0457);
    wr(A_RESP, 32'h0);
    wr(A_TRIM, 32'h0);
    wr(A_CAP_OFF, 32'(CAP_OFFSET));
    wr(A_ADAPT_CTRL, 32'((LAG_BASE << 8) | 6));
    wr(A_CLAMP, 32'd24576);
    wr(A_CTRL, 32'h5);
    do_time_sync();

    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(phase, (phase + offset) % 16, separation);
    end

    $display("summary: %0d phases, %0d failed; %0d re-centres, %0d latency faults; %0d passes, %0d failed; %0d %s",
             PHASES, phases_failed, recentres_run, latency_failures, passes_run, pass_failures, hold_failures,
             "hold checks failed");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
