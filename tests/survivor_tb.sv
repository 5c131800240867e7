module inbound_tx_survivor_tb;

  import inbound_tx_pkg::PD_TAPS;

  // register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h003;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h004;
  localparam logic [13:0] ADDR_TIME = 14'h005;
  localparam logic [13:0] ADDR_RESP_DELAY = 14'h006;
  localparam logic [13:0] ADDR_LOOP_DELAY = 14'h008;
  localparam logic [13:0] ADDR_FB_CTRL = 14'h00B;
  localparam logic [13:0] ADDR_CAP_OFFSET = 14'h00C;
  localparam logic [13:0] ADDR_ADAPT_CTRL = 14'h00D;
  localparam logic [13:0] ADDR_ADAPT_CLAMP = 14'h00E;
  localparam logic [13:0] ADDR_COMMAND = 14'h00F;
  localparam logic [13:0] ADDR_BURST_START = 14'h010;
  localparam logic [13:0] ADDR_ADAPT_LAG = 14'h011;
  localparam logic [13:0] ADDR_ADAPT_CYCLES = 14'h013;
  localparam logic [13:0] ADDR_TAPS = 14'h1000;
  localparam logic [13:0] ADDR_GAIN = 14'h2000;
  localparam logic [13:0] ADDR_CAPTURE_REF = 14'h3000;
  localparam logic [13:0] ADDR_CAPTURE_FB = 14'h3200;

  localparam logic [31:0] ID_BASE = 32'h5458_0100;

  localparam int STATUS_ARMED = 1;
  localparam int STATUS_BURST_ACTIVE = 2;
  localparam int STATUS_ADAPT_BUSY = 3;
  localparam int STATUS_LOOP_VALID = 4;
  localparam int STATUS_FB_LOCKED = 5;
  localparam int IRQ_BURST_DONE = 0;
  localparam int IRQ_EPOCH_LATE = 1;
  localparam int IRQ_EPOCH_DROPPED = 2;
  localparam int IRQ_BURST_OVERLAP = 3;
  localparam int IRQ_MSG_ERROR = 4;
  localparam int IRQ_MSG_DISCARDED = 5;
  localparam int IRQ_ADAPT_DONE = 6;
  localparam int IRQ_ADAPT_INCOMPLETE = 7;

  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_EPOCH = 2'd3;

  // two words at one chip a bit give 64 chips and (64 + 7) x 30 samples
  localparam int BURST_SAMPLES = 2130;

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

  inbound_tx dut (
    .clk_dac   (clk_dac),
    .rst_dac_n (rst_dac_n),
    .time_sync (time_sync),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid),
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_valid (adc_valid),
    .clk_bb    (clk_bb),
    .rst_bb_n  (rst_bb_n),
    .bb_data   (bb_data),
    .bb_kind   (bb_kind),
    .bb_valid  (bb_valid),
    .bb_ready  (bb_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // checking
  string test_name = "";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("INFO  %0.1f ns: %s", $realtime, text);
  endfunction

  // clocks
  real dac_period = 8.169;
  real adc_delay = 3.1;

  initial begin
    void'($value$plusargs("period_ns=%f", dac_period));
    forever begin
      #(dac_period / 2.0);
      clk_dac = ~clk_dac;
    end
  end

  initial begin
    @(posedge clk_dac);
    #(adc_delay);
    forever begin
      clk_adc = 1'b1;
      #(dac_period / 2.0);
      clk_adc = 1'b0;
      #(dac_period / 2.0);
    end
  end

  initial begin
    forever begin
      #10.0;
      clk_bb = ~clk_bb;
    end
  end

  // time base, counted from the edge that samples time_sync
  longint dac_edges = 0;
  longint sync_edge = 0;

  always @(posedge clk_dac) begin
    dac_edges = dac_edges + 1;
    if (time_sync) begin
      sync_edge = dac_edges;
    end
  end

  function automatic longint time_now();
    return dac_edges - sync_edge;
  endfunction

  task automatic wait_dac(input int cycles);
    repeat (cycles) @(negedge clk_dac);
  endtask

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(negedge clk_bb);
  endtask

  task automatic pulse_time_sync();
    @(negedge clk_dac);
    time_sync = 1'b1;
    @(negedge clk_dac);
    time_sync = 1'b0;
  endtask

  // feedback samples, never zero, with the history of the port
  localparam int HISTORY = 1 << 16;
  logic [23:0] adc_history [HISTORY];
  int adc_count = 0;

  always @(posedge clk_adc) begin
    adc_history[int'(dac_edges % HISTORY)] = adc_valid ? {adc_i, adc_q} : 24'h0;
  end

  // loopback board, a quarter of the DAC output seven cycles later
  localparam int BOARD_CYCLES = 7;
  bit loopback = 1'b0;
  logic [27:0] dac_history [HISTORY];

  always @(negedge clk_dac) begin
    dac_history[int'(dac_edges % HISTORY)] = {dac_i, dac_q};
  end

  always @(negedge clk_adc) begin
    logic [27:0] sample;
    adc_count++;
    adc_valid <= 1'b1;
    if (loopback) begin
      // the clk_adc edge after clk_dac edge e samples what this drives, the DAC sample of edge e - 7
      sample = dac_history[int'((dac_edges + 1 - BOARD_CYCLES) % HISTORY)];
      adc_i <= 12'($signed(sample[27:14]) >>> 2);
      adc_q <= 12'($signed(sample[13:0]) >>> 2);
    end else begin
      adc_i <= 12'(adc_count * 37) | 12'h001;
      adc_q <= 12'(adc_count * 113 + 2048) | 12'h001;
    end
  end

  // register port
  int reg_timeout = 4000;
  bit reg_cut = 1'b0;
  bit reg_late = 1'b0;
  int reg_cycles = 0;

  task automatic reg_cycle(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic error);
    int waited;
    reg_cut = 1'b0;
    reg_late = 1'b0;
    rdata = '0;
    error = 1'b0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (!rst_bb_n) begin
        reg_cut = 1'b1;
        reg_req = 1'b0;
        return;
      end
      if (waited > reg_timeout) begin
        fail($sformatf("no reg_ack for the %0s of 0x%h in %0d clk_bb cycles", write ? "write" : "read", addr,
                       reg_timeout));
        reg_late = 1'b1;
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    reg_cycles = waited;
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (!rst_bb_n) begin
        return;
      end
      if (waited > 100) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end while (reg_ack);
  endtask

  task automatic write_reg(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    @(negedge clk_bb);
    reg_cycle(1'b1, addr, data, rdata, error);
    if (!reg_cut && (error || rdata != 0)) begin
      fail($sformatf("write of %h to 0x%h answered with error %b, data %h", data, addr, error, rdata));
    end
  endtask

  task automatic read_reg(input logic [13:0] addr, output logic [31:0] data);
    logic error;
    @(negedge clk_bb);
    reg_cycle(1'b0, addr, 32'h0, data, error);
    if (!reg_cut && error) begin
      fail($sformatf("read of 0x%h answered with reg_error", addr));
    end
  endtask

  task automatic check_reg(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic wait_status(input int index, input bit level, input int tries, input string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      read_reg(ADDR_STATUS, data);
      if (data[index] == level) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never became %b (%s)", index, level, what));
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
    do begin
      taken = bb_ready;
      @(negedge clk_bb);
      waited++;
      if (waited > 2000) begin
        fail("bb_ready stays low");
        break;
      end
    end while (!taken);
    bb_valid = 1'b0;
  endtask

  task automatic send_message(input int pattern);
    send_word(KIND_START, 32'hA5C3_0F00 ^ 32'(pattern));
    send_word(KIND_LAST, 32'h3C5A_F0F0 + 32'(pattern * 977));
  endtask

  // epoch for first sample t1 at phase 0, with RESP_DELAY and the path delay at 0
  task automatic send_epoch(input longint t1);
    send_word(KIND_EPOCH, {28'(t1 + 120), 4'h0});
    wait_dac(30);
  endtask

  task automatic reset_all();
    rst_dac_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_bb_n = 1'b0;
    wait_bb(6);
    rst_dac_n = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_bb);
    rst_bb_n = 1'b1;
    wait_bb(10);
  endtask

  task automatic start_up();
    reset_all();
    check_reg(ADDR_ID, ID_BASE + 32'(PD_TAPS), "ID");
    note($sformatf("PD_TAPS %0d", PD_TAPS));
  endtask

  function automatic logic [31:0] gain_word(int tap, int index, int round);
    return 32'h1357_2468 ^ 32'(tap * 32'h0101_0000) ^ 32'(index * 32'h0001_0203) ^ 32'(round * 32'h4321_1234);
  endfunction

  // gain tables, each write reaching its own tap alone
  bit sync_every_20 = 1'b0;

  initial begin
    forever begin
      wait (sync_every_20);
      @(negedge clk_dac);
      time_sync = 1'b1;
      @(negedge clk_dac);
      time_sync = 1'b0;
      wait_dac(18);
    end
  end

  task automatic run_gain_tables();
    int indices [8] = '{0, 1, 63, 64, 200, 311, 510, 511};
    logic [31:0] expected [4][8];
    logic [31:0] data;
    logic error;
    start_up();
    write_reg(ADDR_CTRL, 32'h1);
    send_message(1);
    wait_dac(40);

    // t1 is 88 and time_sync comes every 20 cycles, so the burst never falls due. the
    // first access waits, the next time_sync drops the burst, and the rest run with nothing armed.
    watch_bursts = 1'b1;
    sync_every_20 = 1'b1;
    wait_dac(30);
    send_epoch(88);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ARMED]) begin
      fail($sformatf("STATUS %h: burst not armed", data));
    end
    read_reg(ADDR_IRQ_STATUS, data);
    if (data[IRQ_EPOCH_LATE] || data[IRQ_EPOCH_DROPPED]) begin
      fail($sformatf("IRQ_STATUS %h: epoch for t1 88 not armed", data));
    end

    for (int m = 0; m < PD_TAPS; m++) begin
      for (int k = 0; k < 8; k++) begin
        expected[m][k] = gain_word(m, indices[k], 0);
        write_reg(ADDR_GAIN + 14'(512 * m + indices[k]), expected[m][k]);
      end
    end
    for (int m = 0; m < PD_TAPS; m++) begin
      for (int k = 0; k < 8; k++) begin
        expected[m][k] = gain_word(m, indices[k], 1);
        write_reg(ADDR_GAIN + 14'(512 * m + indices[k]), expected[m][k]);
      end
      for (int other = 0; other < PD_TAPS; other++) begin
        for (int k = 0; k < 8; k++) begin
          check_reg(ADDR_GAIN + 14'(512 * other + indices[k]), expected[other][k],
                    $sformatf("G_%0d[%0d] after writes to tap %0d", other, indices[k], m));
        end
      end
    end

    // the tap above PD_TAPS is unmapped
    if (PD_TAPS < 4) begin
      @(negedge clk_bb);
      reg_cycle(1'b1, ADDR_GAIN + 14'(512 * PD_TAPS + 5), 32'h1111_2222, data, error);
      if (!error) begin
        fail($sformatf("no reg_error on a write to gain tap %0d", PD_TAPS));
      end
    end

    // burst dropped, message kept
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ARMED] || data[STATUS_BURST_ACTIVE] || data[9:8] != 2'd1) begin
      fail($sformatf("STATUS %h after the accesses, expected one queued message and nothing armed", data));
    end
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_EPOCH_DROPPED] || data[IRQ_BURST_DONE]) begin
      fail($sformatf("IRQ_STATUS %h after the accesses, expected EPOCH_DROPPED and no BURST_DONE", data));
    end
    if (bursts_seen != 0 || in_burst) begin
      fail("burst sent during the table accesses");
    end
    sync_every_20 = 1'b0;
    watch_bursts = 1'b0;
  endtask

  // access in the first cycles after rst_dac_n ends
  task automatic run_access_after_dac_reset();
    logic [31:0] data;
    logic error;
    logic [31:0] value;
    int trial;
    start_up();
    trial = 0;
    for (int offset = 0; offset < 40; offset++) begin
      for (int delay = 1; delay <= 8; delay++) begin
        // the request fields change only as reg_req rises, and the release of
        // rst_dac_n moves across the clk_bb cycle in steps of 0.5 ns
        @(negedge clk_bb);
        reg_write = 1'b0;
        reg_addr = 14'h3FFF;
        reg_wdata = 32'hFFFF_FFFF;
        rst_dac_n = 1'b0;
        wait_dac(3);
        @(posedge clk_bb);
        #(0.5 * real'(offset));
        rst_dac_n = 1'b1;
        wait_bb(delay);
        value = 32'h6000_0000 + 32'(trial * 32'h0001_0011);
        if (trial % 2 == 0) begin
          reg_cycle(1'b0, ADDR_ID, 32'h0, data, error);
          if (error || data !== ID_BASE + 32'(PD_TAPS)) begin
            fail($sformatf("read of ID %0d clk_bb cycles after rst_dac_n: %h, error %b", delay, data, error));
          end
        end else begin
          reg_cycle(1'b1, ADDR_RESP_DELAY, value, data, error);
          if (error || data !== 32'h0) begin
            fail($sformatf("write %0d clk_bb cycles after rst_dac_n: data %h, error %b", delay, data, error));
          end
          check_reg(ADDR_RESP_DELAY, value,
                    $sformatf("RESP_DELAY written %0d clk_bb cycles after rst_dac_n", delay));
        end
        trial++;
      end
    end
  endtask

  // IQ_SWAP cleared by rst_dac_n, and CTRL read or written in the first cycle after the reset
  task automatic run_iq_swap_after_dac_reset();
    logic [31:0] data;
    logic error;
    start_up();
    for (int offset = 0; offset < 40; offset++) begin
      write_reg(ADDR_CTRL, 32'h10);
      check_reg(ADDR_CTRL, 32'h10, "CTRL with IQ_SWAP set");
      @(negedge clk_bb);
      reg_write = 1'b0;
      reg_addr = 14'h3FFF;
      reg_wdata = 32'hFFFF_FFFF;
      rst_dac_n = 1'b0;
      wait_dac(3);
      @(posedge clk_bb);
      #(0.5 * real'(offset));
      rst_dac_n = 1'b1;
      wait_bb(1);
      if (offset % 2 == 0) begin
        reg_cycle(1'b0, ADDR_CTRL, 32'h0, data, error);
        if (error || data !== 32'h0) begin
          fail($sformatf("CTRL read in the first cycle after rst_dac_n: %h, error %b", data, error));
        end
      end else begin
        reg_cycle(1'b1, ADDR_CTRL, 32'h10, data, error);
        if (error || data !== 32'h0) begin
          fail($sformatf("CTRL write in the first cycle after rst_dac_n: data %h, error %b", data, error));
        end
        check_reg(ADDR_CTRL, 32'h10, "IQ_SWAP written in the first cycle after rst_dac_n");
      end
    end
  endtask

  // rst_bb_n while a table write waits behind a pass
  int cut_done = 0;
  logic [31:0] cut_value;

  task automatic cut_write();
    logic [31:0] rdata;
    logic error;
    @(negedge clk_bb);
    reg_cycle(1'b1, ADDR_TAPS + 14'd77, cut_value, rdata, error);
    cut_done++;
  endtask

  task automatic run_access_after_bb_reset();
    logic [31:0] data;
    logic error;
    logic [31:0] previous;
    start_up();
    previous = 32'h0BAD_0000;
    write_reg(ADDR_TAPS + 14'd77, previous);
    for (int trial = 0; trial < 6; trial++) begin
      cut_value = 32'h7000_0000 + 32'(trial);
      write_reg(ADDR_COMMAND, 32'h1);
      cut_done = 0;
      fork
        cut_write();
      join_none
      wait_bb(12 + 7 * trial);
      #3.0;
      rst_bb_n = 1'b0;
      bb_valid = 1'b0;
      wait (cut_done == 1);
      wait_bb(1 + trial % 3);
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
        fail("reg_ack or reg_rdata not cleared by rst_bb_n");
      end
      rst_bb_n = 1'b1;
      @(negedge clk_bb);
      reg_cycle(1'b0, ADDR_ID, 32'h0, data, error);
      if (error || data !== ID_BASE + 32'(PD_TAPS)) begin
        fail($sformatf("first read after rst_bb_n (trial %0d): ID %h, error %b", trial, data, error));
      end
      read_reg(ADDR_TAPS + 14'd77, data);
      if (data !== cut_value && data !== previous) begin
        fail($sformatf("INTERP_TAPS word %h after a write cut by rst_bb_n, expected %h or %h", data, cut_value,
                       previous));
      end
      previous = data;
      wait_status(STATUS_ADAPT_BUSY, 1'b0, 100, "pass end");
    end
  endtask

  // burst monitor
  longint burst_first [$];
  bit watch_bursts = 1'b0;
  int bursts_seen = 0;
  bit in_burst = 1'b0;
  longint run_start = 0;
  int run_length = 0;

  always @(negedge clk_dac) begin
    if (watch_bursts) begin
      if (dac_valid && !in_burst) begin
        in_burst = 1'b1;
        run_start = time_now();
        run_length = 0;
      end
      if (dac_valid) begin
        run_length++;
      end
      if (!dac_valid && in_burst) begin
        in_burst = 1'b0;
        if (bursts_seen >= burst_first.size()) begin
          fail($sformatf("unexpected burst of %0d samples at time %0d", run_length, run_start));
        end else if (run_start != burst_first[bursts_seen] || run_length != BURST_SAMPLES) begin
          fail($sformatf("burst %0d: %0d samples from time %0d, expected %0d from %0d", bursts_seen, run_length,
                         run_start, BURST_SAMPLES, burst_first[bursts_seen]));
        end
        bursts_seen++;
      end
    end
  end

  // the gap after each burst grows by one cycle, so that in one of them the pass
  // that is due starts in the cycle in which the next burst comes within 64 cycles
  task automatic run_pass_at_burst_window();
    localparam int FIRST_GAP = 82;
    localparam int LAST_GAP = 100;
    logic [31:0] data;
    longint t1;
    int bursts;
    int waited;
    start_up();
    bursts = LAST_GAP - FIRST_GAP + 2;
    write_reg(ADDR_CTRL, 32'h1);
    pulse_time_sync();
    watch_bursts = 1'b1;
    send_message(0);
    send_message(1);
    wait_dac(40);
    t1 = time_now() + 300;
    burst_first.push_back(t1);
    send_epoch(t1);
    for (int k = 0; k < bursts; k++) begin
      waited = 0;
      while (!in_burst && waited < 20000) begin
        @(negedge clk_dac);
        waited++;
      end
      if (!in_burst) begin
        fail($sformatf("burst %0d did not start", k));
        break;
      end
      write_reg(ADDR_COMMAND, 32'h1);
      read_reg(ADDR_IRQ_STATUS, data);
      if (data[IRQ_ADAPT_DONE]) begin
        fail($sformatf("IRQ_STATUS %h in burst %0d: a pass completed between bursts too close for it", data, k));
      end
      write_reg(ADDR_IRQ_STATUS, data);
      if (k + 1 < bursts) begin
        t1 = burst_first[k] + BURST_SAMPLES + FIRST_GAP + k;
        burst_first.push_back(t1);
        send_epoch(t1);
      end
      waited = 0;
      while (in_burst && waited < 20000) begin
        @(negedge clk_dac);
        waited++;
      end
      if (k + 2 < bursts) begin
        wait_dac(4);
        send_message(k + 2);
      end
    end
    wait_dac(100);
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_LOOP_VALID]) begin
      fail($sformatf("STATUS %h: a pass found a lag between bursts", data));
    end
    wait_status(STATUS_ADAPT_BUSY, 1'b0, 200, "last pass");
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_ADAPT_DONE]) begin
      fail($sformatf("IRQ_STATUS %h: the pass after the last burst did not complete", data));
    end
    if (bursts_seen != bursts) begin
      fail($sformatf("%0d bursts seen, %0d expected", bursts_seen, bursts));
    end
    watch_bursts = 1'b0;
  endtask

  // capture across rst_adc_n, each feedback sample zero or the port's sample at the capture latency
  task automatic run_capture_after_adc_reset();
    localparam int WINDOW_FIRST = 160;
    localparam int WINDOW_LAST = 300;
    logic [31:0] data;
    logic [31:0] stored [512];
    logic [23:0] sample;
    longint t1;
    longint edge_of;
    int separation;
    int zeros;
    int phase;
    bit zero_run_ended;
    start_up();
    separation = 5;
    phase = $rtoi(16.0 * adc_delay / dac_period + 0.5);
    write_reg(ADDR_FB_CTRL, 32'h0000_0420 | 32'(separation) | 32'(phase << 12));
    write_reg(ADDR_CAP_OFFSET, 32'h0);
    write_reg(ADDR_CTRL, 32'h7);
    pulse_time_sync();
    wait_status(STATUS_FB_LOCKED, 1'b1, 20, "feedback lock");
    for (int trial = 0; trial < 8; trial++) begin
      send_message(trial);
      wait_dac(40);
      t1 = time_now() + 300;
      send_epoch(t1);
      while (time_now() < t1 + 200 + trial) begin
        @(negedge clk_dac);
      end
      @(negedge clk_adc);
      rst_adc_n = 1'b0;
      repeat (2 + trial % 3) @(negedge clk_adc);
      rst_adc_n = 1'b1;
      while (time_now() < t1 + BURST_SAMPLES + 10) begin
        @(negedge clk_dac);
      end
      wait_status(STATUS_FB_LOCKED, 1'b1, 20, "lock after rst_adc_n");
      for (int n = WINDOW_FIRST; n <= WINDOW_LAST; n++) begin
        read_reg(ADDR_CAPTURE_FB + 14'(n), stored[n]);
      end
      zeros = 0;
      zero_run_ended = 1'b0;
      for (int n = WINDOW_FIRST; n <= WINDOW_LAST; n++) begin
        // sample n reaches the interpolator output register at edge t1 + n - 10, with
        // the feedback that clk_adc sampled just after edge t1 + n - 10 - (S + 2)
        edge_of = sync_edge + t1 + n - 10 - (separation + 2);
        sample = adc_history[int'(edge_of % HISTORY)];
        if (stored[n] == 32'h0) begin
          zeros++;
          if (zero_run_ended) begin
            fail($sformatf("trial %0d: CAPTURE_FB[%0d] zero after the feedback returned", trial, n));
          end
        end else begin
          if (zeros > 0) begin
            zero_run_ended = 1'b1;
          end
          if (stored[n] !== {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]}) begin
            fail($sformatf("trial %0d: CAPTURE_FB[%0d] %h, expected 0 or the ADC sample %h", trial, n, stored[n],
                           sample));
          end
        end
      end
      note($sformatf("trial %0d: %0d zero feedback samples around rst_adc_n", trial, zeros));
      if (zeros == 0 || !zero_run_ended) begin
        fail($sformatf("trial %0d: no gap and return of the feedback in the window", trial));
      end
    end
  endtask

  task automatic wait_irq(input int index, input int tries, input string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      read_reg(ADDR_IRQ_STATUS, data);
      if (data[index]) begin
        return;
      end
      wait_bb(10);
    end
    fail($sformatf("IRQ_STATUS bit %0d never set (%s)", index, what));
  endtask

  // burst_a's root-raised-cosine taps, the phases of one offset f
  task automatic load_pulse_taps(input int f);
    logic [31:0] taps [2048];
    $readmemh("tests/cases/burst_a/interp_taps.hex", taps);
    for (int p = f; p < 480; p += 16) begin
      for (int w = 0; w < 4; w++) begin
        write_reg(ADDR_TAPS + 14'(4 * p + w), taps[4 * p + w]);
      end
    end
  endtask

  // loopback lag and LOOP_DELAY from captures inside the burst
  task automatic run_loopback_lag();
    localparam int SEPARATION = 4;
    localparam int FB_PHASE = 5;
    localparam int LAG = 10 + BOARD_CYCLES + SEPARATION + 2;
    int offsets [2] = '{920, 487};
    logic [31:0] data;
    logic [31:0] stored;
    logic [27:0] sample;
    logic [15:0] loop_delay;
    real external;
    longint t1;
    longint edge_of;

    // the clk_adc phase takes effect only if set before the clock starts. 2.5 ns is 4.9 sixteenths
    adc_delay = 2.5;
    start_up();
    external = 16.0 * (real'(BOARD_CYCLES) + adc_delay / dac_period);
    load_pulse_taps(0);

    // unity on tap 0 alone, since unity on each memory tap would delay the DAC output by half a sample
    for (int m = 0; m < PD_TAPS; m++) begin
      for (int i = 0; i < 512; i++) begin
        write_reg(ADDR_GAIN + 14'(512 * m + i), m == 0 ? 32'h4000_0000 : 32'h0);
      end
    end
    write_reg(ADDR_FB_CTRL, 32'h0000_0420 | 32'(SEPARATION) | 32'(FB_PHASE << 12));
    write_reg(ADDR_ADAPT_CTRL, 32'h0000_0706);
    write_reg(ADDR_ADAPT_CLAMP, 32'd24576);
    loopback = 1'b1;
    write_reg(ADDR_CTRL, 32'hF);
    pulse_time_sync();
    wait_status(STATUS_FB_LOCKED, 1'b1, 20, "feedback lock");

    loop_delay = 16'h0;
    foreach (offsets[k]) begin
      write_reg(ADDR_CAP_OFFSET, 32'(offsets[k]));
      write_reg(ADDR_IRQ_STATUS, 32'hFFF);
      send_message(k);
      wait_dac(40);

      // the epoch carries the path delay that the last pass set, so f stays 0
      t1 = time_now() + 300;
      send_word(KIND_EPOCH, {28'(t1 + 120), 4'h0} + 32'($signed(loop_delay)));
      wait_irq(IRQ_ADAPT_DONE, 100, "pass after the burst");

      // the board as the capture saw it
      for (int n = 0; n < 512; n += 73) begin
        read_reg(ADDR_CAPTURE_FB + 14'(n), stored);
        edge_of = sync_edge + t1 + offsets[k] + n - LAG;
        sample = dac_history[int'(edge_of % HISTORY)];
        data = {{4{sample[27]}}, sample[27:16], {4{sample[13]}}, sample[13:2]};
        if (stored !== data) begin
          fail($sformatf("CAP_OFFSET %0d: CAPTURE_FB[%0d] %h, the board returned %h", offsets[k], n, stored, data));
        end
      end

      check_reg(ADDR_ADAPT_LAG, 32'h8000_0000 | 32'(LAG), $sformatf("ADAPT_LAG at CAP_OFFSET %0d", offsets[k]));
      read_reg(ADDR_LOOP_DELAY, data);
      note($sformatf("CAP_OFFSET %0d: LOOP_DELAY %0d, external path %0.1f sixteenths", offsets[k],
                     $signed(data[15:0]), external));
      if (real'($signed(data[15:0])) < external - 8.0 || real'($signed(data[15:0])) > external + 8.0) begin
        fail($sformatf("CAP_OFFSET %0d: LOOP_DELAY %0d, external path %0.1f sixteenths", offsets[k],
                       $signed(data[15:0]), external));
      end
      loop_delay = data[15:0];
    end
  endtask

  // gain tables read and written at the top tap and tap 1 after a pass
  task automatic run_gain_reads_after_pass();
    string folder = "tests/cases/adapt_runs/";
    logic [31:0] params [16];
    logic [31:0] result [3];
    logic [31:0] gain_in [2048];
    logic [31:0] gain_out [2048];
    logic [31:0] reference [512];
    logic [31:0] feedback [512];
    int taps [$];
    int kept [$];
    int written [16];
    int index;
    logic [31:0] data;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, $sformatf("adapt_pd%0d.hex", PD_TAPS)}, result);
    $readmemh({folder, "gain_in.hex"}, gain_in);
    $readmemh({folder, $sformatf("gain_out_pd%0d.hex", PD_TAPS)}, gain_out);
    $readmemh({folder, "cap_ref.hex"}, reference);
    $readmemh({folder, "cap_fb.hex"}, feedback);
    start_up();

    for (int m = 0; m < PD_TAPS; m++) begin
      for (int i = 0; i < 512; i++) begin
        write_reg(ADDR_GAIN + 14'(512 * m + i), gain_in[512 * m + i]);
      end
    end
    for (int n = 0; n < 512; n++) begin
      write_reg(ADDR_CAPTURE_REF + 14'(n), reference[n]);
      write_reg(ADDR_CAPTURE_FB + 14'(n), feedback[n]);
    end
    write_reg(ADDR_ADAPT_CTRL, params[10]);
    write_reg(ADDR_ADAPT_CLAMP, params[11]);
    write_reg(ADDR_IRQ_STATUS, 32'hFFF);
    write_reg(ADDR_COMMAND, 32'h1);
    wait_irq(IRQ_ADAPT_DONE, 100, "pass");
    check_reg(ADDR_ADAPT_LAG, result[0], "lag of the pass");

    // no access to another table comes between the pass and the first read
    taps.push_back(PD_TAPS - 1);
    if (PD_TAPS > 2) begin
      taps.push_back(1);
    end
    foreach (taps[t]) begin
      kept.delete();
      for (int i = 0; i < 512 && kept.size() < 8; i++) begin
        if (gain_out[512 * taps[t] + i] != gain_in[512 * taps[t] + i] && i % 32 != 9 && i % 32 != 25) begin
          kept.push_back(i);
        end
      end
      for (int k = 0; k < 8; k++) begin
        kept.push_back(32 * k + 25);
      end
      for (int k = 0; k < 16; k++) begin
        written[k] = 32 * k + 9;
      end

      foreach (kept[k]) begin
        index = 512 * taps[t] + kept[k];
        check_reg(ADDR_GAIN + 14'(index), gain_out[index], $sformatf("G_%0d[%0d] after the pass", taps[t], kept[k]));
      end
      foreach (written[k]) begin
        write_reg(ADDR_GAIN + 14'(512 * taps[t] + written[k]), gain_word(taps[t], written[k], 2));
      end
      foreach (written[k]) begin
        check_reg(ADDR_GAIN + 14'(512 * taps[t] + written[k]), gain_word(taps[t], written[k], 2),
                  $sformatf("G_%0d[%0d] written after the pass", taps[t], written[k]));
      end
      foreach (kept[k]) begin
        index = 512 * taps[t] + kept[k];
        check_reg(ADDR_GAIN + 14'(index), gain_out[index],
                  $sformatf("G_%0d[%0d] beside the writes", taps[t], kept[k]));
      end
    end
  endtask

  // table read behind back-to-back bursts, each armed while the one before is sent
  bit chain_stop = 1'b0;
  bit chain_done = 1'b0;

  task automatic burst_chain(input int gap);
    longint t1;
    for (int k = 0; !chain_stop; k++) begin
      while (!in_burst && time_now() < burst_first[k] + 100) begin
        @(negedge clk_dac);
      end
      if (!in_burst) begin
        break;
      end

      // BURST_ACTIVE falls two cycles after the last sample, and the next burst falls due at t1 - 20
      t1 = burst_first[k] + BURST_SAMPLES + 1 + gap + 20;
      burst_first.push_back(t1);
      send_epoch(t1);
      while (in_burst) begin
        @(negedge clk_dac);
      end
      wait_dac(4);
      send_message(k + 2);
    end
    chain_done = 1'b1;
  endtask

  task automatic run_access_behind_bursts();
    localparam int GAP = 30;
    localparam int PORT_BB = 10;
    logic [31:0] data;
    longint t1;
    longint deadline;
    start_up();
    write_reg(ADDR_TAPS + 14'd3, 32'h5A5A_1234);
    write_reg(ADDR_CTRL, 32'h1);
    pulse_time_sync();
    watch_bursts = 1'b1;
    send_message(0);
    send_message(1);
    wait_dac(40);
    t1 = time_now() + 300;
    burst_first.push_back(t1);
    send_epoch(t1);
    fork
      burst_chain(GAP);
    join_none

    // the read goes in during the second burst, once the third is armed
    while (!(bursts_seen == 1 && in_burst) && time_now() < t1 + 3 * BURST_SAMPLES) begin
      @(negedge clk_dac);
    end
    wait_dac(300);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_BURST_ACTIVE] || !data[STATUS_ARMED] || bursts_seen != 1) begin
      fail($sformatf("STATUS %h after %0d bursts: the second burst is not active with the third armed", data,
                     bursts_seen));
    end

    // performed within 16 cycles of the third burst's end, and answered through the port
    deadline = burst_first[2] + BURST_SAMPLES + 1 + 16 + longint'($ceil(real'(PORT_BB) * 20.0 / dac_period));
    reg_timeout = int'(real'(deadline - time_now()) * dac_period / 20.0) + 2;
    read_reg(ADDR_TAPS + 14'd3, data);
    reg_timeout = 4000;
    if (reg_late) begin
      note($sformatf("INTERP_TAPS read still waiting at time %0d, bound %0d, after %0d bursts", time_now(), deadline,
                     bursts_seen));
      chain_stop = 1'b1;
      wait (chain_done);
      watch_bursts = 1'b0;
      return;
    end
    note($sformatf("INTERP_TAPS read answered at time %0d, bound %0d", time_now(), deadline));
    if (time_now() > deadline) begin
      fail($sformatf("INTERP_TAPS read answered at time %0d, bound %0d", time_now(), deadline));
    end
    if (data !== 32'h5A5A_1234) begin
      fail($sformatf("INTERP_TAPS 0x1003 reads %h behind the bursts, expected 5a5a1234", data));
    end
    write_reg(ADDR_CTRL, 32'h0);
    if (reg_cycles > PORT_BB + 4) begin
      fail($sformatf("CTRL write after the table read took %0d clk_bb cycles", reg_cycles));
    end
    chain_stop = 1'b1;
    while (!chain_done && time_now() < deadline + 4 * BURST_SAMPLES) begin
      @(negedge clk_dac);
    end
    wait_dac(100);

    // the epoch sent while the read waited is dropped, and no burst overlaps
    read_reg(ADDR_IRQ_STATUS, data);
    if (data[IRQ_BURST_OVERLAP] || !data[IRQ_EPOCH_DROPPED]) begin
      fail($sformatf("IRQ_STATUS %h: BURST_OVERLAP set or no epoch dropped behind the table read", data));
    end
    if (bursts_seen != 3) begin
      fail($sformatf("%0d bursts sent, expected 3 with the fourth epoch dropped", bursts_seen));
    end
    watch_bursts = 1'b0;
  endtask

  // time_sync every 19 cycles
  bit sync_every_19 = 1'b0;

  initial begin
    forever begin
      wait (sync_every_19);
      @(negedge clk_dac);
      time_sync = 1'b1;
      @(negedge clk_dac);
      time_sync = 1'b0;
      wait_dac(17);
    end
  end

  // table read under the time_sync train
  task automatic run_access_under_time_sync_train();
    localparam int PORT_BB = 10;
    localparam int SYNC_CYCLES = 19;
    localparam int ACCESS_CYCLES = 16;
    localparam longint ARMED_T1 = 86;
    localparam logic [13:0] ADDR_KNOWN = ADDR_TAPS + 14'h2A4;
    localparam logic [31:0] KNOWN = 32'h3C96_5AA5;
    logic [31:0] data;
    longint t1;
    int bound;
    int waited;
    bit dropped;

    // taps, tx enable and one message
    start_up();
    load_pulse_taps(0);
    write_reg(ADDR_KNOWN, KNOWN);
    write_reg(ADDR_CTRL, 32'h1);
    pulse_time_sync();
    send_message(0);
    wait_dac(40);

    // the count runs from 0 to 18, so a burst that falls due at 66 never does
    watch_bursts = 1'b1;
    sync_every_19 = 1'b1;
    wait_dac(40);
    send_epoch(ARMED_T1);
    read_reg(ADDR_IRQ_STATUS, data);
    if (data[IRQ_EPOCH_LATE] || data[IRQ_EPOCH_DROPPED]) begin
      fail($sformatf("IRQ_STATUS %h: epoch for t1 %0d not armed under the time_sync train", data, ARMED_T1));
    end
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ARMED]) begin
      fail($sformatf("STATUS %h: burst not armed before the table read", data));
    end
    check_reg(ADDR_BURST_START, 32'(ARMED_T1), "BURST_START before the table read");

    // the read waits at most for the next time_sync, which drops the burst, and then
    // takes under 16 cycles, on top of the port's own latency of about 10 clk_bb cycles
    bound = PORT_BB + 4 + int'($ceil(real'(SYNC_CYCLES + ACCESS_CYCLES) * dac_period / 20.0));

    // a request that reaches the clk_dac side at time 0 finds the burst 66 cycles from
    // falling due and may go ahead with it still armed, so the read is then made again
    dropped = 1'b0;
    for (int attempt = 0; attempt < 3 && !dropped; attempt++) begin
      write_reg(ADDR_IRQ_STATUS, 32'hFFF);
      reg_timeout = bound;
      read_reg(ADDR_KNOWN, data);
      reg_timeout = 4000;
      if (reg_late) begin
        note($sformatf("INTERP_TAPS read unanswered under the time_sync train at time %0d", time_now()));
        sync_every_19 = 1'b0;
        watch_bursts = 1'b0;
        return;
      end
      note($sformatf("INTERP_TAPS read answered after %0d clk_bb cycles, bound %0d", reg_cycles, bound));
      if (data !== KNOWN) begin
        fail($sformatf("INTERP_TAPS 0x%h reads %h under the time_sync train, expected %h", ADDR_KNOWN, data, KNOWN));
      end
      read_reg(ADDR_IRQ_STATUS, data);
      dropped = data[IRQ_EPOCH_DROPPED];
      if (data[IRQ_EPOCH_LATE] || data[IRQ_BURST_OVERLAP]) begin
        fail($sformatf("IRQ_STATUS %h after the table read", data));
      end
      read_reg(ADDR_STATUS, data);
      if (dropped == data[STATUS_ARMED]) begin
        fail($sformatf("STATUS %h with EPOCH_DROPPED %b after the table read", data, dropped));
      end
      if (!dropped && data[STATUS_ARMED]) begin
        note("table read performed with the burst still armed, made again");
      end
    end
    if (!dropped) begin
      fail("no EPOCH_DROPPED after three table reads under the time_sync train");
    end

    // train goes on without a burst
    wait_dac(2000);
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ARMED] || data[STATUS_BURST_ACTIVE] || data[9:8] != 2'd1) begin
      fail($sformatf("STATUS %h at the end of the train, expected one queued message and nothing armed", data));
    end
    sync_every_19 = 1'b0;
    wait_dac(300);
    if (bursts_seen != 0 || in_burst) begin
      fail("burst sent from a dropped epoch");
    end

    // fresh epoch after the train
    write_reg(ADDR_IRQ_STATUS, 32'hFFF);
    t1 = time_now() + 300;
    burst_first.push_back(t1);
    send_epoch(t1);
    waited = 0;
    while (bursts_seen == 0 && waited < 300 + BURST_SAMPLES + 100) begin
      @(negedge clk_dac);
      waited++;
    end
    if (bursts_seen != 1) begin
      fail($sformatf("no burst from the queued message by time %0d, t1 %0d", time_now(), t1));
    end
    wait_dac(10);
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_BURST_DONE] || data[IRQ_EPOCH_LATE] || data[IRQ_EPOCH_DROPPED] || data[IRQ_BURST_OVERLAP]) begin
      fail($sformatf("IRQ_STATUS %h after the burst from the fresh epoch", data));
    end
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ARMED] || data[9:8] != 2'd0) begin
      fail($sformatf("STATUS %h after the queued message was sent", data));
    end
    watch_bursts = 1'b0;
  endtask

  // table access with time_sync held. an access that misses its bound is failed, and time_sync is
  // then released until the access is answered, so that the handshake completes and the run goes on
  bit sync_released = 1'b0;

  task automatic held_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata, input int bound,
                             input string what, output logic [31:0] rdata);
    int waited;
    sync_released = 1'b0;
    rdata = '0;
    @(negedge clk_bb);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (!reg_ack && waited == bound) begin
        fail($sformatf("%s: no reg_ack within %0d clk_bb cycles with time_sync held", what, bound));
        @(negedge clk_dac);
        time_sync = 1'b0;
        sync_released = 1'b1;
      end
    end while (!reg_ack && waited < reg_timeout);
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack in %0d clk_bb cycles", what, reg_timeout));
      reg_req = 1'b0;
      return;
    end
    reg_cycles = waited;
    rdata = reg_rdata;
    if (reg_error) begin
      fail($sformatf("%s: answered with reg_error", what));
    end
    if (sync_released) begin
      note($sformatf("%s answered after %0d clk_bb cycles, %0d after time_sync was released", what, waited,
                     waited - bound));
    end else begin
      note($sformatf("%s answered after %0d clk_bb cycles with time_sync held, bound %0d", what, waited, bound));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_bb);
      waited++;
      if (waited > 100) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end while (reg_ack);
    if (sync_released) begin
      @(negedge clk_dac);
      time_sync = 1'b1;
    end
  endtask

  // table accesses, a pass and epochs with time_sync held high throughout
  // arm a burst for t1 with time_sync held, then read a known table word
  task automatic arm_and_read_held(input longint t1, input logic [13:0] addr, input logic [31:0] expected, input int bound);
    logic [31:0] data;
    write_reg(ADDR_IRQ_STATUS, 32'hFFF);
    send_epoch(t1);
    read_reg(ADDR_IRQ_STATUS, data);
    if (data[IRQ_EPOCH_LATE] || data[IRQ_EPOCH_DROPPED]) begin
      fail($sformatf("IRQ_STATUS %h: epoch for t1 %0d not armed with time_sync held", data, t1));
    end
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ARMED]) begin
      fail($sformatf("STATUS %h: burst for t1 %0d not armed", data, t1));
    end
    check_reg(ADDR_BURST_START, 32'(t1), $sformatf("BURST_START of the burst for t1 %0d", t1));
    held_access(1'b0, addr, 32'h0, bound, $sformatf("INTERP_TAPS read with t1 %0d armed", t1), data);
    if (data !== expected) begin
      fail($sformatf("INTERP_TAPS 0x%h reads %h with t1 %0d armed, expected %h", addr, data, t1, expected));
    end
  endtask

  task automatic run_held_time_sync();
    localparam int PORT_BB = 10;
    localparam int SYNC_CYCLES = 1;
    localparam int ACCESS_CYCLES = 16;
    localparam int PASS_CYCLES = 1700;
    localparam int PASS_START_CYCLES = 16;
    localparam int IRQ_BB = 4;
    localparam longint NEAR_T1 = 84;
    localparam longint FAR_T1 = 3000;
    localparam logic [13:0] ADDR_KNOWN = ADDR_TAPS + 14'h15B;
    localparam logic [31:0] KNOWN = 32'h69C3_1E87;
    localparam logic [31:0] WRITTEN = 32'h0F5A_C3E1;
    string folder = "tests/cases/adapt_runs/";
    logic [31:0] params [16];
    logic [31:0] result [3];
    logic [31:0] gain_in [2048];
    logic [31:0] reference [512];
    logic [31:0] feedback [512];
    logic [31:0] data;
    longint held_from;
    longint command_edge;
    int bound;
    int pass_bound;
    int waited;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, $sformatf("adapt_pd%0d.hex", PD_TAPS)}, result);
    $readmemh({folder, "gain_in.hex"}, gain_in);
    $readmemh({folder, "cap_ref.hex"}, reference);
    $readmemh({folder, "cap_fb.hex"}, feedback);

    // taps, gains, capture pairs and tx enable
    start_up();
    load_pulse_taps(0);
    write_reg(ADDR_KNOWN, KNOWN);
    for (int m = 0; m < PD_TAPS; m++) begin
      for (int i = 0; i < 512; i++) begin
        write_reg(ADDR_GAIN + 14'(512 * m + i), gain_in[512 * m + i]);
      end
    end
    for (int n = 0; n < 512; n++) begin
      write_reg(ADDR_CAPTURE_REF + 14'(n), reference[n]);
      write_reg(ADDR_CAPTURE_FB + 14'(n), feedback[n]);
    end
    write_reg(ADDR_ADAPT_CTRL, params[10]);
    write_reg(ADDR_ADAPT_CLAMP, params[11]);
    write_reg(ADDR_CTRL, 32'h1);
    pulse_time_sync();
    watch_bursts = 1'b1;
    wait_dac(300);

    // a time_sync at every edge, so nothing waits for the next one, except an access that
    // finds a burst due within the window, which the time_sync of the next edge drops
    bound = PORT_BB + 4 + int'($ceil(real'(SYNC_CYCLES + ACCESS_CYCLES) * dac_period / 20.0));
    @(negedge clk_dac);
    time_sync = 1'b1;
    held_from = dac_edges;
    wait_dac(5);

    // taps read and written
    held_access(1'b0, ADDR_KNOWN, 32'h0, bound, "INTERP_TAPS read", data);
    if (data !== KNOWN) begin
      fail($sformatf("INTERP_TAPS 0x%h reads %h with time_sync held, expected %h", ADDR_KNOWN, data, KNOWN));
    end
    held_access(1'b1, ADDR_KNOWN, WRITTEN, bound, "INTERP_TAPS write", data);
    held_access(1'b0, ADDR_KNOWN, 32'h0, bound, "INTERP_TAPS read after the write", data);
    if (data !== WRITTEN) begin
      fail($sformatf("INTERP_TAPS 0x%h reads %h after a write with time_sync held, expected %h", ADDR_KNOWN, data,
                     WRITTEN));
    end
    check_reg(ADDR_TIME, 32'h0, "TIME with time_sync held");

    // pass, counted from the COMMAND request to reg_irq, with the port and the irq crossing on top
    pass_bound = PASS_CYCLES + PASS_START_CYCLES + int'($ceil(real'(PORT_BB + 4 + 1 + IRQ_BB) * 20.0 / dac_period));
    write_reg(ADDR_IRQ_STATUS, 32'hFFF);
    write_reg(ADDR_IRQ_ENABLE, 32'(1 << IRQ_ADAPT_DONE));
    command_edge = dac_edges;
    write_reg(ADDR_COMMAND, 32'h1);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ADAPT_BUSY]) begin
      fail($sformatf("STATUS %h after the COMMAND write: no pass due", data));
    end
    while (!reg_irq && dac_edges - command_edge < pass_bound) begin
      @(negedge clk_dac);
    end
    if (reg_irq) begin
      note($sformatf("pass ended within %0d cycles of the COMMAND request with time_sync held, bound %0d",
                     dac_edges - command_edge, pass_bound));
    end else begin
      fail($sformatf("pass not ended %0d cycles after the COMMAND request with time_sync held", pass_bound));
      read_reg(ADDR_STATUS, data);
      note($sformatf("STATUS %h with the pass still due, time_sync released", data));
      @(negedge clk_dac);
      time_sync = 1'b0;
      wait_irq(IRQ_ADAPT_DONE, 100, "pass after time_sync was released");
      @(negedge clk_dac);
      time_sync = 1'b1;
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ADAPT_BUSY]) begin
      fail($sformatf("STATUS %h after ADAPT_DONE: ADAPT_BUSY still set", data));
    end
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_ADAPT_DONE] || data[IRQ_ADAPT_INCOMPLETE]) begin
      fail($sformatf("IRQ_STATUS %h after the pass with time_sync held", data));
    end
    read_reg(ADDR_ADAPT_CYCLES, data);
    if (data[11:0] >= 12'(PASS_CYCLES)) begin
      fail($sformatf("ADAPT_CYCLES %0d, a pass takes under %0d", data[11:0], PASS_CYCLES));
    end
    check_reg(ADDR_ADAPT_LAG, result[0], "lag of the pass with time_sync held");

    // the epochs below carry no path delay
    write_reg(ADDR_LOOP_DELAY, 32'h0);

    // a burst due within 65 cycles of time 0 is dropped by the time_sync after the read arrives
    send_message(0);
    wait_dac(40);
    arm_and_read_held(NEAR_T1, ADDR_KNOWN, WRITTEN, bound);
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_EPOCH_DROPPED] || data[IRQ_EPOCH_LATE] || data[IRQ_BURST_OVERLAP]) begin
      fail($sformatf("IRQ_STATUS %h after the read with t1 %0d armed, expected EPOCH_DROPPED alone", data, NEAR_T1));
    end
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ARMED] || data[9:8] != 2'd1) begin
      fail($sformatf("STATUS %h after the read with t1 %0d armed, expected one queued message and nothing armed",
                     data, NEAR_T1));
    end

    // a burst due far ahead stays armed through the read
    arm_and_read_held(FAR_T1, ADDR_KNOWN, WRITTEN, bound);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ARMED]) begin
      fail($sformatf("STATUS %h after the read: burst for t1 %0d no longer armed", data, FAR_T1));
    end
    read_reg(ADDR_IRQ_STATUS, data);
    if (data[IRQ_EPOCH_DROPPED] || data[IRQ_EPOCH_LATE]) begin
      fail($sformatf("IRQ_STATUS %h after the read with t1 %0d armed", data, FAR_T1));
    end

    // held past t1, the burst never falls due
    while (dac_edges - held_from < FAR_T1 + 200) begin
      @(negedge clk_dac);
    end
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_ARMED] || data[STATUS_BURST_ACTIVE] || bursts_seen != 0) begin
      fail($sformatf("STATUS %h with time_sync held past t1 %0d, expected the burst armed and none sent", data,
                     FAR_T1));
    end
    check_reg(ADDR_TIME, 32'h0, "TIME at the end of the held time_sync");

    // released, the armed burst goes out at t1 on the count from the last time_sync
    note($sformatf("time_sync held for %0d cycles", dac_edges - held_from));
    burst_first.push_back(FAR_T1);
    @(negedge clk_dac);
    time_sync = 1'b0;
    waited = 0;
    while (bursts_seen == 0 && waited < FAR_T1 + BURST_SAMPLES + 100) begin
      @(negedge clk_dac);
      waited++;
    end
    if (bursts_seen != 1) begin
      fail($sformatf("no burst from the armed epoch by time %0d, t1 %0d", time_now(), FAR_T1));
    end
    wait_dac(10);
    read_reg(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_BURST_DONE] || data[IRQ_BURST_OVERLAP]) begin
      fail($sformatf("IRQ_STATUS %h after the burst for t1 %0d", data, FAR_T1));
    end
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_ARMED] || data[9:8] != 2'd0) begin
      fail($sformatf("STATUS %h after the queued message was sent", data));
    end
    watch_bursts = 1'b0;
  endtask

  // clk_dac domain reset, entered and left at the second edge that samples rst_dac_n
  logic [1:0] dac_reset_stages = 2'b00;
  bit dac_domain_up = 1'b0;

  always @(posedge clk_dac) begin
    dac_reset_stages = {dac_reset_stages[0], rst_dac_n};
    dac_domain_up = dac_reset_stages[1];
  end

  // stream across rst_dac_n at full rate
  bit stream_on = 1'b0;
  bit stream_taken = 1'b0;
  int stream_total = 0;
  int stream_stop_at = 0;
  int stream_in_reset = 0;
  realtime stream_last_time = 0.0;
  event last_taken;

  always @(posedge clk_bb) begin
    if (stream_on && bb_valid && bb_ready) begin
      stream_taken = 1'b1;
      stream_total++;
      stream_last_time = $realtime;
      if (!dac_domain_up) begin
        stream_in_reset++;
      end
      if (bb_kind == KIND_LAST) begin
        -> last_taken;
      end
    end
  end

  // two-word messages, a new word at every edge that takes one
  task automatic stream_words();
    bb_kind = KIND_START;
    bb_data = 32'h5EED_0000;
    while (stream_on) begin
      bb_valid = stream_total < stream_stop_at;
      @(negedge clk_bb);
      if (stream_taken) begin
        stream_taken = 1'b0;
        bb_kind = stream_total % 2 == 0 ? KIND_START : KIND_LAST;
        bb_data = 32'h5EED_0000 + 32'(stream_total);
      end
    end
    bb_valid = 1'b0;
  endtask

  task automatic run_stream_across_dac_reset();
    logic [31:0] data;
    int cycles;
    int boundary;
    int in_reset_before;
    realtime delay;
    realtime released;
    start_up();
    stream_on = 1'b1;
    stream_stop_at = 1 << 30;
    fork
      stream_words();
    join_none

    for (int trial = 0; trial < 16; trial++) begin
      cycles = trial < 8 ? 12 : 3;
      delay = 0.2 + 0.4 * real'(trial % 8);
      stream_stop_at = 1 << 30;
      wait_bb(20);

      // the reset starts at most 3 ns after the edge that takes a last word, so the domain enters reset
      // before the next clk_bb edge and every word taken after it belongs to a whole message
      @(last_taken);
      #(delay);
      boundary = stream_total;
      stream_stop_at = boundary + 4;
      in_reset_before = stream_in_reset;
      rst_dac_n = 1'b0;
      repeat (cycles) @(posedge clk_dac);
      @(negedge clk_dac);
      rst_dac_n = 1'b1;
      released = $realtime;

      while (stream_total < stream_stop_at && $realtime < released + 2000.0) begin
        @(negedge clk_bb);
      end
      if (stream_in_reset != in_reset_before) begin
        fail($sformatf("trial %0d, %0d-cycle reset: %0d words taken while the clk_dac domain was in reset", trial,
                       cycles, stream_in_reset - in_reset_before));
      end
      if (stream_total < stream_stop_at) begin
        fail($sformatf("trial %0d: bb_ready low for 2 us after rst_dac_n", trial));
      end else if (stream_in_reset == in_reset_before && stream_last_time > released + 13.0 * 20.0) begin
        fail($sformatf("trial %0d: the four words after rst_dac_n taken by %0.1f ns after its release", trial,
                       stream_last_time - released));
      end

      // both messages taken after the reset are framed
      wait_bb(20);
      read_reg(ADDR_STATUS, data);
      if (data[9:8] != 2'd2 || data[10]) begin
        fail($sformatf("trial %0d, %0d-cycle reset: STATUS %h, %0d full halves after two whole messages", trial,
                       cycles, data, data[9:8]));
      end
      read_reg(ADDR_IRQ_STATUS, data);
      if (data[IRQ_MSG_ERROR] || data[IRQ_MSG_DISCARDED]) begin
        fail($sformatf("trial %0d, %0d-cycle reset: IRQ_STATUS %h after two whole messages", trial, cycles, data));
      end
    end
    note($sformatf("%0d words streamed, %0d taken while the clk_dac domain was in reset", stream_total,
                   stream_in_reset));
    stream_on = 1'b0;
    wait_bb(2);
  endtask

  // back-to-back stream words
  task automatic stream_back_to_back(input logic [1:0] kind, input logic [31:0] data);
    bit taken;
    int waited;
    bb_valid = 1'b1;
    bb_kind = kind;
    bb_data = data;
    waited = 0;
    do begin
      taken = bb_ready;
      @(negedge clk_bb);
      waited++;
      if (waited > 2000) begin
        fail("bb_ready stays low");
        break;
      end
    end while (!taken);
  endtask

  // queued words discarded by rst_dac_n
  task automatic run_queue_across_dac_reset();
    localparam int EPOCHS = 40;
    logic [31:0] data;
    int cycles;
    realtime delay;
    realtime released;
    start_up();
    for (int trial = 0; trial < 8; trial++) begin
      cycles = 2 + trial % 3;
      delay = 1.0 + 2.0 * real'(trial);

      // the framer takes an epoch every third clk_dac cycle, so epochs at the full stream rate fill
      // the input fifo, and the start word waits several words deep when rst_dac_n is asserted
      @(negedge clk_bb);
      for (int k = 0; k < EPOCHS; k++) begin
        stream_back_to_back(KIND_EPOCH, 32'h0010_0000 + 32'(k << 4));
      end
      stream_back_to_back(KIND_START, 32'h5A17_0000 + 32'(trial));
      bb_valid = 1'b0;

      // no word is offered again until bb_ready is back up, so none meets the edge at which it falls
      #(delay);
      rst_dac_n = 1'b0;
      repeat (cycles) @(posedge clk_dac);
      @(negedge clk_dac);
      rst_dac_n = 1'b1;
      released = $realtime;

      while (!bb_ready && $realtime < released + 8.0 * 20.0) begin
        #1.0;
      end
      if (!bb_ready) begin
        fail($sformatf("trial %0d: bb_ready still low 8 clk_bb cycles after rst_dac_n", trial));
      end

      // the rest of the message, now outside one
      @(negedge clk_bb);
      stream_back_to_back(KIND_MESSAGE, 32'h0F1E_2D3C + 32'(trial));
      stream_back_to_back(KIND_LAST, 32'h3C5A_F0F0 + 32'(trial));
      bb_valid = 1'b0;
      wait_bb(20);
      read_reg(ADDR_STATUS, data);
      if (data[9:8] != 2'd0 || data[10]) begin
        fail($sformatf("trial %0d, %0d-cycle reset %0.1f ns after the start word: STATUS %h, %0d full halves",
                       trial, cycles, delay + 10.0, data, data[9:8]));
      end
      read_reg(ADDR_IRQ_STATUS, data);
      if (!data[IRQ_MSG_ERROR] || data[IRQ_MSG_DISCARDED] || data[IRQ_EPOCH_LATE] || data[IRQ_EPOCH_DROPPED]) begin
        fail($sformatf("trial %0d, %0d-cycle reset %0.1f ns after the start word: IRQ_STATUS %h", trial, cycles,
                       delay + 10.0, data));
      end
    end
  endtask

  // rst_bb_n while a table access waits for a burst
  localparam int LONG_BURST_SAMPLES = 3090;

  task automatic send_long_message(input int pattern);
    send_word(KIND_START, 32'hA5C3_0F00 ^ 32'(pattern));
    send_word(KIND_MESSAGE, 32'h0F1E_2D3C + 32'(pattern * 331));
    send_word(KIND_LAST, 32'h3C5A_F0F0 + 32'(pattern * 977));
  endtask

  task automatic cut_access(input bit write, input logic [13:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    @(negedge clk_bb);
    reg_cycle(write, addr, value, rdata, error);
    if (!reg_cut) begin
      fail($sformatf("table %s of 0x%h answered during the burst", write ? "write" : "read", addr));
    end
    cut_done++;
  endtask

  // rst_bb_n for 3 cycles, taken by the access waiting in cut_access
  task automatic cut_by_bb_reset();
    wait_bb(6);
    #3.0;
    rst_bb_n = 1'b0;
    bb_valid = 1'b0;
    wait (cut_done == 1);
    wait_bb(2);
    rst_bb_n = 1'b1;
  endtask

  task automatic run_access_after_cut_table_read();
    localparam int FIRST_BB = 20;
    localparam int PORT_BB = 10;
    string folder = "tests/cases/adapt_runs/";
    logic [13:0] addresses [2] = '{ADDR_TAPS + 14'h105, ADDR_GAIN + 14'd300};
    logic [13:0] follow [3] = '{ADDR_STATUS, ADDR_ID, ADDR_IRQ_STATUS};
    logic [31:0] params [16];
    logic [31:0] result [3];
    logic [31:0] gain_in [2048];
    logic [31:0] gain_out [2048];
    logic [31:0] reference [512];
    logic [31:0] feedback [512];
    logic [31:0] held [2];
    logic [31:0] data;
    logic error;
    logic [13:0] addr;
    int entries [$];
    int delay;
    longint t1;
    longint deadline;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, $sformatf("adapt_pd%0d.hex", PD_TAPS)}, result);
    $readmemh({folder, "gain_in.hex"}, gain_in);
    $readmemh({folder, $sformatf("gain_out_pd%0d.hex", PD_TAPS)}, gain_out);
    $readmemh({folder, "cap_ref.hex"}, reference);
    $readmemh({folder, "cap_fb.hex"}, feedback);
    start_up();
    held = '{32'h1357_9BDF, 32'h2468_ACE0};
    foreach (addresses[k]) begin
      write_reg(addresses[k], held[k]);
    end
    write_reg(ADDR_CTRL, 32'h1);
    pulse_time_sync();

    // table access cut, then registers at once while the burst goes on
    for (int trial = 0; trial < 4; trial++) begin
      addr = addresses[trial % 2];
      delay = 100 + 800 * trial / 3;
      send_long_message(trial);
      wait_dac(40);
      t1 = time_now() + 300;
      send_epoch(t1);
      while (time_now() < t1 + delay) begin
        @(negedge clk_dac);
      end
      cut_done = 0;
      fork
        cut_access(trial >= 2, addr, 32'hC0DE_0000 + 32'(trial));
      join_none
      cut_by_bb_reset();

      for (int k = 0; k < 3; k++) begin
        if (k > 0) begin
          @(negedge clk_bb);
        end
        reg_cycle(1'b0, follow[(trial + k) % 3], 32'h0, data, error);
        if (error || reg_cut) begin
          fail($sformatf("trial %0d: read of 0x%h after rst_bb_n gave an error", trial, follow[(trial + k) % 3]));
        end
        if (k == 0) begin
          note($sformatf("trial %0d: first read after rst_bb_n answered after %0d clk_bb cycles", trial, reg_cycles));
        end
        if (reg_cycles > (k == 0 ? FIRST_BB : PORT_BB + 4)) begin
          fail($sformatf("trial %0d: read of 0x%h, access %0d after rst_bb_n, answered after %0d clk_bb cycles",
                         trial, follow[(trial + k) % 3], k + 1, reg_cycles));
        end
      end
      if (time_now() >= t1 + LONG_BURST_SAMPLES) begin
        fail($sformatf("trial %0d: register reads after rst_bb_n ended at time %0d, after the burst", trial,
                       time_now()));
      end
      while (time_now() < t1 + LONG_BURST_SAMPLES + 20) begin
        @(negedge clk_dac);
      end

      // a cut write does not take place
      check_reg(addr, held[trial % 2], $sformatf("trial %0d: table word after a cut %s", trial,
                                                 trial >= 2 ? "write" : "read"));
    end

    // a pass due at the burst's end, and the table read started again after rst_bb_n
    for (int i = 0; i < 512 && entries.size() < 2; i++) begin
      if (gain_out[i] != gain_in[i] && i != 300) begin
        entries.push_back(i);
      end
    end
    for (int n = 0; n < 512; n++) begin
      write_reg(ADDR_CAPTURE_REF + 14'(n), reference[n]);
      write_reg(ADDR_CAPTURE_FB + 14'(n), feedback[n]);
    end
    write_reg(ADDR_ADAPT_CTRL, params[10]);
    write_reg(ADDR_ADAPT_CLAMP, params[11]);
    foreach (entries[trial]) begin
      addr = ADDR_GAIN + 14'(entries[trial]);
      write_reg(addr, gain_in[entries[trial]]);
      write_reg(ADDR_IRQ_STATUS, 32'hFFF);
      delay = 100 + 800 * trial;
      send_long_message(4 + trial);
      wait_dac(40);
      t1 = time_now() + 300;
      send_epoch(t1);
      while (time_now() < t1 + delay) begin
        @(negedge clk_dac);
      end
      write_reg(ADDR_COMMAND, 32'h1);
      cut_done = 0;
      fork
        cut_access(1'b0, addr, 32'h0);
      join_none
      cut_by_bb_reset();

      // the read goes ahead of the pass, within 16 cycles of BURST_ACTIVE falling
      deadline = t1 + LONG_BURST_SAMPLES + 1 + 16 + longint'($ceil(real'(PORT_BB) * 20.0 / dac_period));
      reg_cycle(1'b0, addr, 32'h0, data, error);
      note($sformatf("pass trial %0d: G_0[%0d] read answered %0d cycles after the burst's last sample", trial,
                     entries[trial], time_now() - (t1 + LONG_BURST_SAMPLES - 1)));
      if (error || reg_cut || time_now() > deadline) begin
        fail($sformatf("pass trial %0d: G_0[%0d] read answered at time %0d, bound %0d", trial, entries[trial],
                       time_now(), deadline));
      end
      if (data !== gain_in[entries[trial]]) begin
        fail($sformatf("pass trial %0d: G_0[%0d] reads %h, expected %h from before the pass", trial, entries[trial],
                       data, gain_in[entries[trial]]));
      end
      wait_irq(IRQ_ADAPT_DONE, 100, "pass after the burst");
      check_reg(ADDR_ADAPT_LAG, result[0], $sformatf("pass trial %0d: lag", trial));
      check_reg(addr, gain_out[entries[trial]], $sformatf("pass trial %0d: G_0[%0d] after the pass", trial,
                                                         entries[trial]));
    end
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 3_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "gain_tables": run_gain_tables();
      "access_after_dac_reset": run_access_after_dac_reset();
      "access_after_bb_reset": run_access_after_bb_reset();
      "pass_at_burst_window": run_pass_at_burst_window();
      "capture_after_adc_reset": run_capture_after_adc_reset();
      "iq_swap_after_dac_reset": run_iq_swap_after_dac_reset();
      "loopback_lag": run_loopback_lag();
      "gain_reads_after_pass": run_gain_reads_after_pass();
      "access_behind_bursts": run_access_behind_bursts();
      "stream_across_dac_reset": run_stream_across_dac_reset();
      "queue_across_dac_reset": run_queue_across_dac_reset();
      "access_after_cut_table_read": run_access_after_cut_table_read();
      "access_under_time_sync_train": run_access_under_time_sync_train();
      "held_time_sync": run_held_time_sync();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_dac(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
