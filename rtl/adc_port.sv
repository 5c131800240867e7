module adc_port (
  // ADC port
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,

  // read side
  input  logic        clk_dac,
  input  logic        clk_fb,
  input  logic        rst_dac_n,
  input  logic        cfg_fb_en,
  input  logic [2:0]  cfg_sep,
  input  logic [3:0]  cfg_filt_n,
  input  logic [3:0]  cfg_filt_m,
  input  logic [3:0]  cfg_fb_phase,
  input  logic        capture_busy,
  output logic [11:0] fb_i,
  output logic [11:0] fb_q,
  output logic        fb_locked,
  output logic        ev_recentre,
  output logic        ev_lost,
  output logic        adc_side_reset,
  output logic [7:0]  capture_latency
);

  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_valid;
  logic [23:0] entry [8];
  logic [2:0]  wr_ptr;
  logic        adc_up_adc;
  logic        dac_up_adc;

  logic        adc_up_dac;
  logic        msb_rise;
  logic        msb_fall;
  logic        rise_last;
  logic        fall_last;
  logic [2:0]  separation;
  logic [3:0]  fb_phase;
  logic        rising;
  logic        early;
  logic [2:0]  rd_ptr;
  logic        locked;
  logic [3:0]  gap;
  logic [3:0]  window;
  logic [3:0]  ahead;
  logic [3:0]  behind;

  // input registers beside the pins
  always_ff @(posedge clk_adc) begin
    pin_i <= adc_i;
    pin_q <= adc_q;
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= adc_valid;
    end
  end

  // write side: one entry every clk_adc cycle
  sync_cell u_adc_up_adc (
    .clk   (clk_adc),
    .rst_n (1'b1),
    .d     (rst_adc_n),
    .q     (adc_up_adc)
  );

  sync_cell u_dac_up_adc (
    .clk   (clk_adc),
    .rst_n (1'b1),
    .d     (rst_dac_n),
    .q     (dac_up_adc)
  );

  // the pointer holds while this side is in reset, so no false wrap is sent,
  // and is cleared only while the read side is in reset as well
  always_ff @(posedge clk_adc) begin
    if (!adc_up_adc && !dac_up_adc) begin
      wr_ptr <= '0;
    end else if (adc_up_adc) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk_adc) begin
    entry[wr_ptr] <= pin_valid ? {pin_i, pin_q} : 24'd0;
  end

  // read side
  sync_cell u_adc_up_dac (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (rst_adc_n),
    .q     (adc_up_dac)
  );

  // msb sampled from both clk_dac edges
  sync_cell u_msb (
    .clk   (clk_fb),
    .rst_n (rst_dac_n),
    .d     (wr_ptr[2]),
    .q     (msb_rise)
  );

  sync_cell #(
    .FALLING_FIRST (1'b1)
  ) u_msb_fall (
    .clk   (clk_fb),
    .rst_n (rst_dac_n),
    .d     (wr_ptr[2]),
    .q     (msb_fall)
  );

  assign adc_side_reset = !adc_up_dac;

  // S and FB_PHASE in effect. the read pointer is expected at F + 1 - S when a
  // wrap is seen, and one entry lower on the falling copy for FB_PHASE 0 to 5,
  // which sees a toggle in the first half cycle one edge early
  logic [2:0]  separation_field;
  logic [2:0]  expected;
  logic [2:0]  distance;
  logic [3:0]  edges;

  assign separation_field = (cfg_sep < 3'd2 || cfg_sep == 3'd7) ? 3'd4 : cfg_sep;
  assign rising = fb_phase >= 4'd6 && fb_phase <= 4'd13;
  assign early = fb_phase <= 4'd5;
  assign expected = 3'd1 - separation - 3'(early);
  assign distance = rd_ptr - expected;

  // capture latency 16 (S + 2) - FB_PHASE in sixteenths
  assign edges = {1'b0, separation} + 4'd2;
  assign capture_latency = {edges, 4'h0} - {4'h0, fb_phase};

  // filter settings: n of 0 acts as 1, a window shorter than n as n
  logic [3:0]  filter_n;
  logic [3:0]  filter_m;

  assign filter_n = cfg_filt_n == 4'd0 ? 4'd1 : cfg_filt_n;
  assign filter_m = cfg_filt_m < filter_n ? filter_n : cfg_filt_m;

  // wrap checks
  logic        stop;
  logic        wrap;
  logic        settled;
  logic        timeout;
  logic        check;
  logic        abnormal;
  logic        drop;
  logic        centre;
  logic        too_close;
  logic        too_far;
  logic        fire_close;
  logic        fire_far;
  logic        window_end;
  logic        correct;

  assign stop = !cfg_fb_en || adc_side_reset;
  assign wrap = rising ? rise_last && !msb_rise : fall_last && !msb_fall;
  assign settled = gap >= 4'd3;
  assign timeout = gap == 4'd15 && !wrap;
  assign check = locked && !stop && wrap;

  // a wrap 7 to 9 cycles after the last one and within one entry is tracked.
  // anything else means that the clock stopped or jumped, so the lock drops.
  assign abnormal = check && (gap < 4'd6 || gap > 4'd8 || (distance != 3'd0 && distance != 3'd1 && distance != 3'd7));
  assign drop = locked && (stop || timeout || abnormal);
  assign centre = !locked && !stop && wrap && settled;

  assign too_close = check && !abnormal && distance == 3'd1;
  assign too_far = check && !abnormal && distance == 3'd7;
  assign fire_close = too_close && ahead + 4'd1 >= filter_n;
  assign fire_far = too_far && behind + 4'd1 >= filter_n;
  assign window_end = fire_close || fire_far || window + 4'd1 >= filter_m;
  assign correct = (fire_close || fire_far) && !capture_busy;

  // the events are decoded rather than registered because the region stops one
  // edge after FB_EN falls or the clk_adc side enters reset, and a registered
  // pulse would then stay high
  assign ev_recentre = centre || correct;
  assign ev_lost = locked && (adc_side_reset || (!stop && (timeout || abnormal)));

  always_ff @(posedge clk_fb or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      rise_last <= 1'b0;
      fall_last <= 1'b0;
      separation <= 3'd4;
      fb_phase <= '0;
      rd_ptr <= '0;
      locked <= 1'b0;
      gap <= '0;
      window <= '0;
      ahead <= '0;
      behind <= '0;
    end else begin
      // each copy keeps its own last value, so a change of copy while
      // unlocked never shows a wrap that neither copy saw
      rise_last <= msb_rise;
      fall_last <= msb_fall;

      // loaded only while unlocked, and not at the centring wrap itself, so
      // the S and copy that centred stay in use until the lock drops
      if (!locked && !centre) begin
        separation <= separation_field;
        fb_phase <= cfg_fb_phase;
      end

      if (stop || wrap) begin
        gap <= '0;
      end else if (gap != 4'd15) begin
        gap <= gap + 4'd1;
      end

      if (centre) begin
        rd_ptr <= expected + 3'd1;
      end else if (correct && fire_close) begin
        rd_ptr <= rd_ptr;
      end else if (correct && fire_far) begin
        rd_ptr <= rd_ptr + 3'd2;
      end else begin
        rd_ptr <= rd_ptr + 3'd1;
      end

      if (centre) begin
        locked <= 1'b1;
      end else if (drop) begin
        locked <= 1'b0;
      end

      if (!locked || stop || (check && (window_end || abnormal))) begin
        window <= '0;
        ahead <= '0;
        behind <= '0;
      end else if (check) begin
        window <= window + 4'd1;
        ahead <= ahead + 4'(too_close);
        behind <= behind + 4'(too_far);
      end
    end
  end

  // feedback register, zero unless locked
  always_ff @(posedge clk_fb or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      fb_locked <= 1'b0;
      fb_i <= '0;
      fb_q <= '0;
    end else if (locked && !drop) begin
      fb_locked <= 1'b1;
      {fb_i, fb_q} <= entry[rd_ptr];
    end else begin
      fb_locked <= 1'b0;
      fb_i <= '0;
      fb_q <= '0;
    end
  end

endmodule
