module servo
  import inbound_tx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               time_sync,

  // settings
  input  logic               cfg_tx_en,
  input  logic               cfg_fb_en,
  input  logic               cfg_adapt_auto,
  input  logic               cmd_adapt,

  // framer
  input  logic               rd_not_empty,
  input  logic               bb_side_reset,
  input  logic               framer_busy,
  input  logic [1:0]         full_halves,
  input  logic               epoch_valid,
  input  logic [27:0]        epoch_start,
  input  logic [3:0]         epoch_phase,
  output logic               burst_open,
  output logic [3:0]         burst_phase,
  output logic               burst_end,

  // predistorter output, for the burst end
  input  logic               y_valid,

  // capture and adaptation
  input  logic               cap_busy,
  input  logic               ev_cap_done,
  input  logic               adapt_busy,
  output logic               adapt_start,
  output logic               adapt_abort,

  // feedback
  input  logic               adc_side_reset,

  // table access arbitration
  input  logic               tbl_wait,
  input  logic               tbl_interp,
  input  logic [PD_TAPS-1:0] tbl_gain,
  input  logic               tbl_capture,
  output logic               tbl_start,
  output logic               tbl_done,

  // status and events
  output logic [31:0]        time_now,
  output logic               time_valid,
  output logic               armed,
  output logic               burst_active,
  output logic               adapt_active,
  output logic [31:0]        burst_start,
  output logic               ev_epoch_late,
  output logic               ev_epoch_dropped,
  output logic               ev_overlap,
  output logic               ev_time_sync,

  // regional clock enables
  output logic               en_framer,
  output logic               en_interp,
  output logic [PD_TAPS-1:0] en_tap,
  output logic               en_capture,
  output logic               en_adapt,
  output logic               en_fb
);

  logic        sync_q;
  logic [31:0] time_count;
  logic        time_seen;
  logic        low_wraps;
  logic [27:0] start_time;
  logic [3:0]  start_phase;
  logic [27:0] lead;
  logic [27:0] epoch_lead;
  logic        open_next;
  logic        due;
  logic        soon;
  logic        soon_next;
  logic        sync_soon;
  logic        late;
  logic        message_waiting;
  logic        arm;
  logic        disarm;

  logic        seen_y;
  logic        capture_done;
  logic        pass_pending;
  logic [1:0]  pass_count;
  logic        pass_ready;
  logic        abort_sent;
  logic [3:0]  tbl_count;
  logic        tbl_grant;

  logic        burst_demand;
  logic        pass_demand;
  logic        tbl_demand;

  // time base, time k is the cycle after edge k
  assign time_now = sync_q ? 32'h0 : time_count;
  assign time_valid = time_seen || sync_q;
  assign ev_time_sync = sync_q;

  // the upper half takes its carry from a flag registered one cycle ahead,
  // so that no carry chain is longer than 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
      time_count <= '0;
      low_wraps <= 1'b0;
      time_seen <= 1'b0;
    end else begin
      sync_q <= time_sync;
      time_count[15:0] <= time_now[15:0] + 16'd1;
      time_count[31:16] <= time_now[31:16] + 16'(low_wraps && !sync_q);
      low_wraps <= time_now[15:0] == 16'hfffe;
      time_seen <= time_valid;
    end
  end

  // schedule, every time compared as a 28-bit difference to the first sample time t1
  assign lead = sync_q ? start_time : start_time - time_count[27:0];
  assign epoch_lead = sync_q ? epoch_start : epoch_start - time_count[27:0];

  // open_next looks one cycle ahead, so a time_sync in the opening cycle is
  // checked against the restarted time base instead
  assign due = armed && (sync_q ? start_time == 28'(OPEN_LEAD) : open_next);
  assign burst_open = due && !burst_active;
  assign ev_overlap = due && burst_active;

  // the epoch is taken in the cycle of epoch_valid and acted on one cycle
  // later, while the framer holds epoch_start. no burst is armed while a table
  // access waits, so the access waits for at most the active and armed bursts
  assign late = !cfg_tx_en || !time_valid || $signed(epoch_lead) < $signed(28'(TX_LEAD));
  assign message_waiting = full_halves > {1'b0, burst_active};

  // a time_sync that moves a burst about to open back by t1 drops it while a
  // table access waits, since a train of them would otherwise hold the access
  assign disarm = sync_q && armed && soon && tbl_wait && !due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_epoch_late <= 1'b0;
      ev_epoch_dropped <= 1'b0;
      arm <= 1'b0;
    end else begin
      ev_epoch_late <= epoch_valid && late;
      ev_epoch_dropped <= (epoch_valid && !late && (armed || !message_waiting || tbl_wait)) || disarm;
      arm <= epoch_valid && !late && !armed && message_waiting && !tbl_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      start_time <= '0;
      start_phase <= '0;
      open_next <= 1'b0;
      soon <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
        start_time <= epoch_start;
        start_phase <= epoch_phase;
      end else if (due || disarm) begin
        armed <= 1'b0;
      end
      open_next <= armed && lead == 28'(OPEN_LEAD + 1);
      soon <= soon_next;
    end
  end

  // soon_next is soon as the next cycle sees it. In a time_sync's cycle the
  // lead is start_time itself, and soon still holds the old count's value, so
  // a grant or a pass start waits that cycle only when the restarted count
  // brings the armed burst within the window (sync_soon). A time_sync held
  // high therefore holds neither back unless the burst is that close.
  assign soon_next = armed && lead[27:7] == '0 && lead[6:0] >= 7'(OPEN_LEAD) && lead[6:0] <= 7'(OPEN_LEAD + TX_LEAD + 2);
  assign sync_soon = sync_q && soon_next;

  assign burst_start = {start_phase, start_time};
  assign burst_phase = start_phase;

  // burst end, one cycle after the last predistorter output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      seen_y <= 1'b0;
      capture_done <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      burst_end <= burst_active && seen_y && !y_valid && !burst_end;
      if (burst_open) begin
        burst_active <= 1'b1;
        seen_y <= 1'b0;
        capture_done <= 1'b0;
      end else if (burst_end) begin
        burst_active <= 1'b0;
        seen_y <= 1'b0;
      end else if (burst_active) begin
        seen_y <= seen_y || y_valid;
        capture_done <= capture_done || ev_cap_done;
      end
    end
  end

  // adaptation pass start and abort
  assign pass_ready = !burst_active && !soon && !tbl_wait && !sync_soon && !adapt_busy && !adapt_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_count <= '0;
      adapt_start <= 1'b0;
      adapt_abort <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      adapt_start <= 1'b0;
      if (!pass_ready) begin
        pass_count <= '0;
      end else if (pass_count == 2'd3) begin
        pass_count <= '0;
        pass_pending <= 1'b0;
        adapt_start <= 1'b1;
      end else if (pass_count != 2'd0 || pass_pending) begin
        pass_count <= pass_count + 2'd1;
      end
      if (cmd_adapt || (burst_end && cfg_adapt_auto && capture_done)) begin
        pass_pending <= 1'b1;
      end
      adapt_abort <= soon && (adapt_busy || adapt_start) && !abort_sent && !adapt_abort;
      abort_sent <= (abort_sent || adapt_abort) && (adapt_busy || adapt_start);
    end
  end

  assign adapt_active = pass_pending || pass_count != 2'd0 || adapt_start || adapt_busy;

  // table access, the regions open two cycles before tbl_start and stay open
  // until the read data is loaded four cycles after it
  assign tbl_grant = tbl_wait && tbl_count == '0 && !burst_active && !soon && !sync_soon && pass_count == 2'd0 && !adapt_start && !adapt_busy;
  assign tbl_start = tbl_count == 4'd4;
  assign tbl_done = tbl_count == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_count <= '0;
    end else if (tbl_grant) begin
      tbl_count <= 4'd1;
    end else if (tbl_count != '0) begin
      tbl_count <= tbl_done ? 4'd0 : tbl_count + 4'd1;
    end
  end

  // region enables, each one flip-flop straight to its gate
  assign burst_demand = soon || burst_active;
  assign pass_demand = pass_count != 2'd0 || adapt_start || adapt_busy;
  assign tbl_demand = tbl_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_framer <= 1'b1;
      en_interp <= 1'b1;
      en_tap <= '1;
      en_capture <= 1'b1;
      en_adapt <= 1'b1;
      en_fb <= 1'b1;
    end else begin
      en_framer <= rd_not_empty || bb_side_reset || framer_busy || burst_demand;
      en_interp <= burst_demand || (tbl_demand && tbl_interp);
      en_tap <= {PD_TAPS{burst_demand || pass_demand}} | ({PD_TAPS{tbl_demand}} & tbl_gain);
      en_capture <= soon || cap_busy || pass_demand || (tbl_demand && tbl_capture);
      en_adapt <= pass_demand;
      en_fb <= cfg_fb_en && !adc_side_reset;
    end
  end

endmodule
