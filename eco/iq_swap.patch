diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 21:09:41.333105102 +0000
+++ b/model/README.rst	2026-12-25 21:09:41.627268246 +0000
@@ -27,6 +27,8 @@
      - x(j) for every burst sample
    * - predistort
      - dac(j) for every burst sample at a given PD_TAPS
+   * - ctrl_iq_swap, dac_port
+     - IQ_SWAP from a CTRL value, and the DAC port's samples with the rails exchanged when it is set (release 2.2)
    * - adapt_pass
      - Correlation values, lag, peak, validity and the gain tables after one pass
    * - fb_separation, fb_phase
diff -ruN a/model/inbound_tx_model.py b/model/inbound_tx_model.py
--- a/model/inbound_tx_model.py	2026-12-25 18:58:30.589488449 +0000
+++ b/model/inbound_tx_model.py	2026-12-25 19:05:11.774582990 +0000
@@ -18,6 +18,7 @@
 LAG_RANGE = 32
 PD_LATENCY = 10
 FB_CTRL_RESET = 0x00000424
+CTRL_IQ_SWAP = 1 << 4
 
 CODE_TAPS_I = (10, 9, 8, 7, 6, 0)
 CODE_TAPS_Q = (10, 8, 7, 4, 3, 2, 1, 0)
@@ -190,10 +191,22 @@
     return output
 
 
-def burst(words, spread, code_seed, tap_words, phase_offset, gain_words, pd_taps):
+# DAC port
+
+def ctrl_iq_swap(ctrl):
+    return bool(ctrl & CTRL_IQ_SWAP)
+
+
+def dac_port(output, iq_swap=False):
+    if iq_swap:
+        return [(d_q, d_i) for d_i, d_q in output]
+    return list(output)
+
+
+def burst(words, spread, code_seed, tap_words, phase_offset, gain_words, pd_taps, iq_swap=False):
     chips_i, chips_q = chips(words, spread, code_seed)
     samples = interpolate(chips_i, chips_q, tap_words, phase_offset)
-    return samples, predistort(samples, gain_words, pd_taps)
+    return samples, dac_port(predistort(samples, gain_words, pd_taps), iq_swap)
 
 
 # adaptation pass
@@ -564,6 +577,18 @@
           predistort([(4, -4), (2, -2), (-6, 6), (32767, -32768)], unity, 2)
           == [(1, -1), (1, 0), (-1, 2), (8192 - 1, -8192)])
 
+    # IQ_SWAP exchanges the rails at the DAC port and nothing before it
+    words = [0x9E3779B9, 0x7F4A7C15]
+    tap_words = rrc_taps()
+    gain_words = [0x9E3779B9 * (k + 1) & 0xFFFFFFFF for k in range(MAX_PD_TAPS * GAIN_DEPTH)]
+    samples, dac = burst(words, 1, 0x01230456, tap_words, 5, gain_words, 3)
+    swapped_samples, swapped = burst(words, 1, 0x01230456, tap_words, 5, gain_words, 3, iq_swap=True)
+    check("dac port: IQ_SWAP exchanges dac_i and dac_q and leaves x",
+          swapped_samples == samples and swapped == [(d_q, d_i) for d_i, d_q in dac]
+          and any(d_i != d_q for d_i, d_q in dac) and dac_port(swapped, True) == dac)
+    check("dac port: IQ_SWAP is CTRL bit 4",
+          [ctrl_iq_swap(ctrl) for ctrl in (0x10, 0x1F, 0xF, 0xFFFFFFEF)] == [True, True, False, False])
+
     # first chip centre lands at A/16 for each f
     good = True
     worst = 0.0
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-25 18:58:30.587968709 +0000
+++ b/rtl/csr.sv	2026-12-25 18:58:35.151167310 +0000
@@ -36,6 +36,7 @@
   output logic               cfg_fb_en,
   output logic               cfg_cap_en,
   output logic               cfg_adapt_auto,
+  output logic               cfg_iq_swap,
   output logic               cmd_adapt,
   output logic [31:0]        cfg_resp_delay,
   output logic [15:0]        cfg_path_trim,
@@ -111,7 +112,7 @@
   localparam logic [4:0] ADDR_ADAPT_PEAK   = 5'h12;
   localparam logic [4:0] ADDR_ADAPT_CYCLES = 5'h13;
 
-  logic [3:0]  ctrl;
+  logic [4:0]  ctrl;
   logic [11:0] irq_status;
   logic [11:0] irq_enable;
   logic [11:0] irq_events;
@@ -197,7 +198,7 @@
     reg_rdata = '0;
     case (reg_addr)
       ADDR_ID:           reg_rdata = ID_VALUE;
-      ADDR_CTRL:         reg_rdata[3:0] = ctrl;
+      ADDR_CTRL:         reg_rdata[4:0] = ctrl;
       ADDR_STATUS:       reg_rdata[10:0] = {msg_open, full_halves, tbl_wait, cap_valid, fb_locked, loop_valid, adapt_active, burst_active, armed, time_valid};
       ADDR_IRQ_STATUS:   reg_rdata[11:0] = irq_status;
       ADDR_IRQ_ENABLE:   reg_rdata[11:0] = irq_enable;
@@ -239,7 +240,7 @@
       cfg_clamp <= '0;
     end else if (reg_write) begin
       case (reg_addr)
-        ADDR_CTRL:        ctrl <= acc_wdata[3:0];
+        ADDR_CTRL:        ctrl <= acc_wdata[4:0];
         ADDR_IRQ_ENABLE:  irq_enable <= acc_wdata[11:0];
         ADDR_RESP_DELAY:  cfg_resp_delay <= acc_wdata;
         ADDR_PATH_TRIM:   cfg_path_trim <= acc_wdata[15:0];
@@ -269,6 +270,7 @@
   assign cfg_fb_en = ctrl[1];
   assign cfg_cap_en = ctrl[2];
   assign cfg_adapt_auto = ctrl[3];
+  assign cfg_iq_swap = ctrl[4];
   assign cmd_adapt = reg_write && reg_addr == ADDR_COMMAND && acc_wdata[0];
 
   // loopback delay, 16 (lag - 10) - L with the latency kept with the capture
diff -ruN a/rtl/dac_port.sv b/rtl/dac_port.sv
--- a/rtl/dac_port.sv	2026-12-25 18:58:30.588035134 +0000
+++ b/rtl/dac_port.sv	2026-12-25 18:58:35.159782625 +0000
@@ -2,6 +2,9 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  // CTRL.IQ_SWAP, taken between bursts
+  input  logic        iq_swap,
+
   // predistorter output
   input  logic        y_valid,
   input  logic [13:0] y_i,
@@ -13,6 +16,17 @@
   output logic [13:0] dac_q
 );
 
+  logic burst_swap;
+
+  // the burst's copy of IQ_SWAP loads only while no burst sample arrives
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_swap <= 1'b0;
+    end else if (!y_valid) begin
+      burst_swap <= iq_swap;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_valid <= 1'b0;
@@ -20,8 +34,8 @@
       dac_q <= '0;
     end else begin
       dac_valid <= y_valid;
-      dac_i <= y_valid ? y_i : '0;
-      dac_q <= y_valid ? y_q : '0;
+      dac_i <= y_valid ? (burst_swap ? y_q : y_i) : '0;
+      dac_q <= y_valid ? (burst_swap ? y_i : y_q) : '0;
     end
   end
 
diff -ruN a/rtl/inbound_tx.sv b/rtl/inbound_tx.sv
--- a/rtl/inbound_tx.sv	2026-12-25 18:58:30.588135622 +0000
+++ b/rtl/inbound_tx.sv	2026-12-25 18:58:35.151381903 +0000
@@ -198,6 +198,7 @@
   logic        cfg_fb_en;
   logic        cfg_cap_en;
   logic        cfg_adapt_auto;
+  logic        cfg_iq_swap;
   logic        cmd_adapt;
   logic [31:0] cfg_resp_delay;
   logic [15:0] cfg_path_trim;
@@ -324,6 +325,7 @@
     .cfg_fb_en           (cfg_fb_en),
     .cfg_cap_en          (cfg_cap_en),
     .cfg_adapt_auto      (cfg_adapt_auto),
+    .cfg_iq_swap         (cfg_iq_swap),
     .cmd_adapt           (cmd_adapt),
     .cfg_resp_delay      (cfg_resp_delay),
     .cfg_path_trim       (cfg_path_trim),
@@ -493,6 +495,7 @@
   dac_port u_dac_port (
     .clk       (clk_dac),
     .rst_n     (rst_dac_sync_n),
+    .iq_swap   (cfg_iq_swap),
     .y_valid   (y_valid),
     .y_i       (y_i),
     .y_q       (y_q),
diff -ruN a/tb/inbound_tx_tb.sv b/tb/inbound_tx_tb.sv
--- a/tb/inbound_tx_tb.sv	2026-12-25 18:58:30.589020502 +0000
+++ b/tb/inbound_tx_tb.sv	2026-12-25 20:13:03.768386774 +0000
@@ -252,6 +252,13 @@
   bit fb_locked = 1'b0;
   bit capture_valid = 1'b0;
 
+  // IQ_SWAP after the last acknowledged CTRL write, the value before it, and a CTRL write in flight
+  bit     swap_value = 1'b0;
+  bit     swap_before = 1'b0;
+  longint swap_ack_cycle = -1;
+  bit     swap_write_open = 1'b0;
+  bit     swap_write_value = 1'b0;
+
   // S and FB_PHASE in effect from the last re-centre, and those kept with the last capture
   int active_separation = 4;
   int active_fb_phase = 0;
@@ -260,7 +267,7 @@
 
   function automatic logic [31:0] reg_mask(logic [13:0] addr);
     case (addr)
-      A_CTRL: return 32'h0000_000F;
+      A_CTRL: return 32'h0000_001F;
       A_IRQ_EN: return 32'h0000_0FFF;
       A_RESP: return 32'hFFFF_FFFF;
       A_TRIM: return 32'h0000_FFFF;
@@ -289,6 +296,9 @@
     for (int a = 0; a < 20; a++) begin
       shadow[a] = 32'h0;
     end
+    swap_value = 1'b0;
+    swap_before = 1'b0;
+    swap_ack_cycle = -1;
     shadow[A_FB_CTRL] = 32'h0000_0424;
     loop_valid = 1'b0;
     capture_valid = 1'b0;
@@ -376,6 +386,8 @@
   logic [27:0] seen_dac [MAX_SAMPLES];
   int          cur_len = 0;
   longint      cur_first = 0;
+  bit          cur_swap = 1'b0;
+  bit          cur_swap_open = 1'b0;
   int          cur_cap_offset = 0;
   bit          cur_cap_en = 1'b0;
   bit          cur_deferred = 1'b0;
@@ -494,6 +506,11 @@
     end
   endfunction
 
+  // predistorter sample as the DAC port shows it
+  function automatic logic [27:0] port_order(logic [27:0] sample, bit swap);
+    return swap ? {sample[13:0], sample[27:14]} : sample;
+  endfunction
+
   function automatic int burst_samples(int id);
     return (32 * msg_len[id] * (int'(shadow[A_SPREAD][7:0]) + 1) + 7) * 30;
   endfunction
@@ -617,6 +634,12 @@
     make_dac(cur_len);
     cur_first = b.first;
     cur_cap_offset = int'(shadow[A_CAP_OFF][15:0]);
+
+    // a CTRL write that changes IQ_SWAP between its request and its acknowledge may or may not
+    // reach this burst, so the first sample that tells them apart decides for the whole burst
+    cur_swap = swap_value;
+    cur_swap_open = (swap_write_open && swap_write_value != swap_value) ||
+                    (swap_ack_cycle >= cur_first && swap_before != swap_value);
     cur_cap_en = shadow[A_CTRL][2];
     cur_deferred = b.deferred;
     for (int q = 0; q < framer_queue.size(); q++) begin
@@ -706,7 +729,14 @@
           burst_begin();
         end
         exp_valid = 1'b1;
-        expected = exp_dac[j];
+        if (cur_swap_open && dac_valid && dac_cycle > dac_grace_until &&
+            port_order(exp_dac[j], 1'b0) != port_order(exp_dac[j], 1'b1)) begin
+          if (seen == port_order(exp_dac[j], !cur_swap)) begin
+            cur_swap = !cur_swap;
+          end
+          cur_swap_open = 1'b0;
+        end
+        expected = port_order(exp_dac[j], cur_swap);
         seen_dac[j] = seen;
         if (!dac_valid) begin
           gap_cycles++;
@@ -749,6 +779,7 @@
 
   // ADC port: loopback of the DAC samples and history of what the port shows
   bit loopback = 1'b0;
+  bit board_swap = 1'b0;
   bit valid_drops = 1'b0;
   int adc_edges = 0;
   int loop_cycles = 3;
@@ -768,7 +799,7 @@
     loop_pipe[0] = dac_hist[int'((dac_cycle - 1) % HIST)];
     adc_edges++;
     if (loopback) begin
-      d = loop_pipe[loop_cycles];
+      d = port_order(loop_pipe[loop_cycles], board_swap);
       adc_i = d[27:16];
       adc_q = d[13:2];
       adc_valid = !(valid_drops && adc_edges % 37 == 5);
@@ -886,6 +917,10 @@
     reg_wdata = wdata;
     reg_aborted = 1'b0;
     acc_start_cycle = dac_cycle;
+    if (write && addr == A_CTRL) begin
+      swap_write_open = 1'b1;
+      swap_write_value = wdata[4];
+    end
     waited = 0;
     rdata = 32'h0;
     error = 1'b0;
@@ -895,6 +930,7 @@
       if (!rst_bb_n) begin
         reg_aborted = 1'b1;
         reg_req = 1'b0;
+        swap_write_open = 1'b0;
         return;
       end
       if (waited > reg_timeout) begin
@@ -906,6 +942,12 @@
     rdata = reg_rdata;
     error = reg_error;
     reg_req = 1'b0;
+    if (swap_write_open && !error) begin
+      swap_before = swap_value;
+      swap_value = swap_write_value;
+      swap_ack_cycle = acc_end_cycle;
+    end
+    swap_write_open = 1'b0;
     waited = 0;
     do begin
       @(negedge clk_bb);
@@ -1649,6 +1691,7 @@
     int n;
     int len;
     longint d;
+    logic [27:0] sample;
     logic [31:0] a;
     logic [31:0] taps_saved [2048];
     bit known_saved [2048];
@@ -1667,9 +1710,10 @@
       make_dac(len);
       err[f] = 0.0;
       for (int j = 0; j < len; j++) begin
-        d = longint'($signed(seen_dac[j][27:14])) - longint'($signed(exp_dac[j][27:14]));
+        sample = port_order(exp_dac[j], cur_swap);
+        d = longint'($signed(seen_dac[j][27:14])) - longint'($signed(sample[27:14]));
         err[f] += real'(d * d);
-        d = longint'($signed(seen_dac[j][13:0])) - longint'($signed(exp_dac[j][13:0]));
+        d = longint'($signed(seen_dac[j][13:0])) - longint'($signed(sample[13:0]));
         err[f] += real'(d * d);
       end
     end
@@ -2101,8 +2145,16 @@
       rd_check(rw[r], (32'h5A5A_A5A5 ^ 32'(rw[r])) & reg_mask(rw[r]), "pattern");
     end
     wr(A_CTRL, 32'hFFFF_FFF4);
+    rd_check(A_CTRL, 32'h14, "CAP_EN and IQ_SWAP");
+    wr(A_CTRL, 32'hFFFF_FFE4);
     rd_check(A_CTRL, 32'h4, "CAP_EN only");
+
+    // FB_EN set for a moment can re-centre the FIFO, so FB_RECENTRE is left out
+    wr(A_CTRL, 32'hFFFF_FFFF);
+    rd_check(A_CTRL, 32'h1F, "all ones");
     wr(A_CTRL, 32'h0);
+    wait_cycles(20);
+    check_irq(12'(1 << I_FB_RECENTRE));
     wr(A_IRQ_EN, 32'hFFFF_F555);
     rd_check(A_IRQ_EN, 32'h555, "IRQ_ENABLE");
     wr(A_IRQ_EN, 32'h0000_0FFF);
@@ -2506,8 +2558,9 @@
     // the burst against the tables it used
     make_dac(cur_len);
     for (int j = 0; j < cur_len; j++) begin
-      if (seen_dac[j] !== exp_dac[j]) begin
-        fail($sformatf("burst during the cut pass, sample %0d: %h, expected %h", j, seen_dac[j], exp_dac[j]));
+      if (seen_dac[j] !== port_order(exp_dac[j], cur_swap)) begin
+        fail($sformatf("burst during the cut pass, sample %0d: %h, expected %h", j, seen_dac[j],
+                       port_order(exp_dac[j], cur_swap)));
         break;
       end
     end
@@ -3244,6 +3297,235 @@
     check_irq();
   endtask
 
+  // the last burst against the bench model with the rails in the given order
+  function automatic void check_orientation(bit swap, string what);
+    int differ;
+    differ = 0;
+    for (int j = 0; j < cur_len; j++) begin
+      if (seen_dac[j] !== port_order(exp_dac[j], swap)) begin
+        fail($sformatf("%s: burst sample %0d %h, expected %h with IQ_SWAP %0d", what, j, seen_dac[j],
+                       port_order(exp_dac[j], swap), swap));
+        return;
+      end
+      if (exp_dac[j][27:14] != exp_dac[j][13:0]) begin
+        differ++;
+      end
+    end
+    if (differ == 0) begin
+      fail($sformatf("bench: %s has no sample with dac_i and dac_q apart", what));
+    end
+  endfunction
+
+  // IQ_SWAP on the DAC port, held for a whole burst, and cleared by rst_dac_n
+  task automatic run_iq_swap();
+    int id;
+    int next;
+    int f;
+    int len;
+    int open_bursts;
+    longint first;
+    longint request;
+    longint acknowledge;
+    logic [31:0] written;
+    logic [27:0] swapped;
+    logic [31:0] data;
+    start_up();
+    setup_case("burst_a");
+    f = int'(v_params[7]);
+    len = int'(v_params[8]);
+
+    // the case's burst with the rails exchanged, its capture as without IQ_SWAP
+    wr(A_CTRL, 32'h15);
+    rd_check(A_CTRL, 32'h15, "TX_EN, CAP_EN and IQ_SWAP");
+    board_swap = 1'b1;
+    do_time_sync();
+    feedback_on();
+    check_irq();
+    id = case_message();
+    send_message(id);
+    burst_after(300, f);
+    wait_bursts_done();
+    for (int j = 0; j < len; j++) begin
+      swapped = {v_dac[j][13:0], v_dac[j][27:14]};
+      if (seen_dac[j] !== swapped) begin
+        fail($sformatf("case %s with IQ_SWAP, sample %0d: dac_i %0d dac_q %0d, expected %0d %0d", case_name, j,
+                       $signed(seen_dac[j][27:14]), $signed(seen_dac[j][13:0]), $signed(swapped[27:14]),
+                       $signed(swapped[13:0])));
+        break;
+      end
+    end
+    find_latency();
+    check_status();
+    check_irq();
+
+    // feedback off for the bursts that follow
+    wr(A_CTRL, 32'h11);
+    fb_steady = 1'b0;
+    wait_cycles(50);
+    check_status();
+    check_irq();
+
+    // written inside a burst, IQ_SWAP leaves that burst alone and reaches the next
+    for (int k = 0; k < 2; k++) begin
+      id = case_message();
+      send_message(id);
+      burst_after(300, f);
+      first = sched[0].first;
+      while (dac_cycle < first + 900) begin
+        @(negedge clk_bb);
+      end
+      wr(A_CTRL, k == 0 ? 32'h1 : 32'h11);
+      if (acc_start_cycle <= first || acc_end_cycle >= first + len - 1) begin
+        fail($sformatf("bench: CTRL write from cycle %0d to %0d, burst from %0d to %0d", acc_start_cycle,
+                       acc_end_cycle, first, first + len - 1));
+      end
+      wait_bursts_done();
+      check_orientation(k == 0, "burst with IQ_SWAP written inside it");
+      id = case_message();
+      send_message(id);
+      burst_after(300, f);
+      wait_bursts_done();
+      check_orientation(k == 1, "burst after IQ_SWAP was written");
+    end
+    check_status();
+    check_irq();
+
+    // Two writes in each burst, their requests one cycle nearer to its first and to its last
+    // sample from one burst to the next. A burst that opens between request and acknowledge may
+    // take either value. The requests rise on clk_bb edges, so the burst moves by up to two
+    // clk_dac cycles against them to reach every cycle of the write.
+    // The Q code seed 0x402 starts and ends the case's message with opposite I and Q chips, so
+    // that the first and last three samples show the order of the rails.
+    wr(A_SEED, {16'h0402, v_params[2][15:0]});
+    open_bursts = 0;
+    for (int k = 0; k < 48; k++) begin
+      id = case_message();
+      send_message(id);
+      wait_cycles(k % 3);
+      burst_after(300, f);
+      first = sched[0].first;
+      while (dac_cycle < first - 15 + k / 3) begin
+        @(negedge clk_bb);
+      end
+      written = swap_value ? 32'h1 : 32'h11;
+      wr(A_CTRL, written, 1'b1);
+      request = acc_start_cycle;
+      acknowledge = acc_end_cycle;
+      while (dac_cycle < first + len - 16 + k / 3) begin
+        @(negedge clk_bb);
+      end
+      wr(A_CTRL, swap_value ? 32'h1 : 32'h11, 1'b1);
+      wait_bursts_done();
+      if (k == 0) begin
+        for (int j = 0; j < 3; j++) begin
+          if (port_order(exp_dac[j], 1'b1) == exp_dac[j] ||
+              port_order(exp_dac[len - 1 - j], 1'b1) == exp_dac[len - 1 - j]) begin
+            fail($sformatf("bench: burst sample %0d or %0d has dac_i equal to dac_q", j, len - 1 - j));
+          end
+        end
+      end
+      if (request <= first && acknowledge >= first) begin
+        open_bursts++;
+        note($sformatf("burst opened in cycle %0d of a CTRL write lasting %0d: %s IQ_SWAP", first - request,
+                       acknowledge - request, cur_swap == written[4] ? "new" : "old"));
+      end
+    end
+    note($sformatf("%0d of 48 bursts opened while IQ_SWAP was being written", open_bursts));
+    id = case_message();
+    send_message(id);
+    burst_after(300, f);
+    wait_bursts_done();
+    check_orientation(swap_value, "burst after the last write");
+    wr(A_SEED, v_params[2]);
+    check_status();
+    check_irq();
+
+    // a board that exchanges the rails again gives the automatic pass the loopback of any board
+    wr(A_CTRL, 32'h1D);
+    feedback_on();
+    check_irq();
+    id = case_message();
+    send_message(id);
+    burst_after(300, f);
+    wait_bursts_done();
+    check_orientation(1'b1, "captured burst with IQ_SWAP");
+    wait_pass();
+    check_pass_registers();
+    if (!pass_lag[31]) begin
+      fail($sformatf("ADAPT_LAG %h: no valid lag on a board that exchanges the rails", pass_lag));
+    end
+    check_status();
+    check_irq();
+    wr(A_CTRL, 32'h11);
+    fb_steady = 1'b0;
+    board_swap = 1'b0;
+    wait_cycles(50);
+    check_status();
+    check_irq();
+
+    // rst_dac_n inside a burst sent with IQ_SWAP, with the next burst armed
+    if (!swap_value) begin
+      wr(A_CTRL, 32'h11);
+    end
+    id = case_message();
+    next = case_message();
+    send_message(id);
+    send_message(next);
+    burst_after(300, f);
+    first = sched[0].first;
+    while (dac_cycle < first + 20) begin
+      @(negedge clk_dac);
+    end
+    send_epoch(epoch_for(first + len + 300, f));
+    while (dac_cycle < first + 700) begin
+      @(negedge clk_dac);
+    end
+    dac_reset(4);
+
+    // the first access after the reset finds IQ_SWAP cleared
+    @(negedge clk_bb);
+    rd(A_CTRL, data, 1'b1);
+    if (data !== 32'h0) begin
+      fail($sformatf("CTRL %h in the first read after rst_dac_n, IQ_SWAP set before it", data));
+    end
+    foreach (shadow[r]) begin
+      if (reg_is_rw(14'(r))) begin
+        rd_check(14'(r), shadow[r], "after rst_dac_n");
+      end
+    end
+    check_result_registers_clear();
+    check_status();
+    check_irq();
+    write_case_registers();
+    wr(A_IRQ_EN, 32'h0000_0FFF);
+    wr(A_CTRL, 32'h1);
+    do_time_sync();
+    id = case_message();
+    send_message(id);
+    burst_after(300, f);
+    wait_bursts_done();
+    check_orientation(1'b0, "first burst after rst_dac_n");
+    check_status();
+    check_irq();
+
+    // a CTRL write in the first cycle after rst_dac_n is kept, and the next burst takes it
+    wr(A_CTRL, 32'h10);
+    dac_reset(4);
+    @(negedge clk_bb);
+    wr(A_CTRL, 32'h11, 1'b1);
+    rd_check(A_CTRL, 32'h11, "written in the first cycle after rst_dac_n");
+    write_case_registers();
+    wr(A_IRQ_EN, 32'h0000_0FFF);
+    do_time_sync();
+    id = case_message();
+    send_message(id);
+    burst_after(300, f);
+    wait_bursts_done();
+    check_orientation(1'b1, "burst after a CTRL write in the first cycle after rst_dac_n");
+    check_status();
+    check_irq();
+  endtask
+
   // sustained bursts with automatic passes on the loopback
   task automatic run_workload();
     int ids [2];
@@ -3355,6 +3637,7 @@
       "reset_bb": run_reset_bb();
       "reset_adc": run_reset_adc();
       "workload": run_workload();
+      "iq_swap": run_iq_swap();
       "model": run_model();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tests/survivor_tb.sv b/tests/survivor_tb.sv
--- a/tests/survivor_tb.sv	2026-12-25 18:58:30.595272315 +0000
+++ b/tests/survivor_tb.sv	2026-12-25 19:18:03.846255457 +0000
@@ -433,6 +433,39 @@
     end
   endtask
 
+  // IQ_SWAP cleared by rst_dac_n, and CTRL read or written in the first cycle after the reset
+  task automatic run_iq_swap_after_dac_reset();
+    logic [31:0] data;
+    logic error;
+    start_up();
+    for (int offset = 0; offset < 40; offset++) begin
+      write_reg(ADDR_CTRL, 32'h10);
+      check_reg(ADDR_CTRL, 32'h10, "CTRL with IQ_SWAP set");
+      @(negedge clk_bb);
+      reg_write = 1'b0;
+      reg_addr = 14'h3FFF;
+      reg_wdata = 32'hFFFF_FFFF;
+      rst_dac_n = 1'b0;
+      wait_dac(3);
+      @(posedge clk_bb);
+      #(0.5 * real'(offset));
+      rst_dac_n = 1'b1;
+      wait_bb(1);
+      if (offset % 2 == 0) begin
+        reg_cycle(1'b0, ADDR_CTRL, 32'h0, data, error);
+        if (error || data !== 32'h0) begin
+          fail($sformatf("CTRL read in the first cycle after rst_dac_n: %h, error %b", data, error));
+        end
+      end else begin
+        reg_cycle(1'b1, ADDR_CTRL, 32'h10, data, error);
+        if (error || data !== 32'h0) begin
+          fail($sformatf("CTRL write in the first cycle after rst_dac_n: data %h, error %b", data, error));
+        end
+        check_reg(ADDR_CTRL, 32'h10, "IQ_SWAP written in the first cycle after rst_dac_n");
+      end
+    end
+  endtask
+
   // rst_bb_n while a table write waits behind a pass
   int cut_done = 0;
   logic [31:0] cut_value;
@@ -670,6 +703,7 @@
       "access_after_bb_reset": run_access_after_bb_reset();
       "pass_at_burst_window": run_pass_at_burst_window();
       "capture_after_adc_reset": run_capture_after_adc_reset();
+      "iq_swap_after_dac_reset": run_iq_swap_after_dac_reset();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     wait_dac(20);
