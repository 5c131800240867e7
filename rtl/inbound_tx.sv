module inbound_tx
  import inbound_tx_pkg::*;
(
  // DAC side
  input  logic                   clk_dac,
  input  logic                   rst_dac_n,
  input  logic                   time_sync,
  output logic [13:0]            dac_i,
  output logic [13:0]            dac_q,
  output logic                   dac_valid,

  // feedback ADC
  input  logic                   clk_adc,
  input  logic                   rst_adc_n,
  input  logic [11:0]            adc_i,
  input  logic [11:0]            adc_q,
  input  logic                   adc_valid,

  // baseband stream and register port
  input  logic                   clk_bb,
  input  logic                   rst_bb_n,
  input  logic [31:0]            bb_data,
  input  logic [1:0]             bb_kind,
  input  logic                   bb_valid,
  output logic                   bb_ready,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [13:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,

  // scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // domain resets
  logic rst_dac_sync_n;
  logic rst_adc_sync_n;
  logic rst_bb_sync_n;

  reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_dac (
    .clk       (clk_dac),
    .rst_n_in  (rst_dac_n),
    .test_mode (test_mode),
    .rst_n_out (rst_dac_sync_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_adc (
    .clk       (clk_adc),
    .rst_n_in  (rst_adc_n),
    .test_mode (test_mode),
    .rst_n_out (rst_adc_sync_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_bb (
    .clk       (clk_bb),
    .rst_n_in  (rst_bb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_bb_sync_n)
  );

  // regional clock gates
  logic               en_framer;
  logic               en_interp;
  logic [PD_TAPS-1:0] en_tap;
  logic               en_capture;
  logic               en_adapt;
  logic               en_fb;
  logic               en_reg;
  logic               clk_framer;
  logic               clk_interp;
  logic [PD_TAPS-1:0] clk_tap;
  logic               clk_capture;
  logic               clk_adapt;
  logic               clk_fb;
  logic               clk_reg;

  clock_gate u_cg_framer (
    .clk         (clk_dac),
    .enable      (en_framer),
    .test_enable (test_mode),
    .gclk        (clk_framer)
  );

  clock_gate u_cg_interp (
    .clk         (clk_dac),
    .enable      (en_interp),
    .test_enable (test_mode),
    .gclk        (clk_interp)
  );

  for (genvar m = 0; m < PD_TAPS; m++) begin : cg_tap
    clock_gate u_cg (
      .clk         (clk_dac),
      .enable      (en_tap[m]),
      .test_enable (test_mode),
      .gclk        (clk_tap[m])
    );
  end

  clock_gate u_cg_capture (
    .clk         (clk_dac),
    .enable      (en_capture),
    .test_enable (test_mode),
    .gclk        (clk_capture)
  );

  clock_gate u_cg_adapt (
    .clk         (clk_dac),
    .enable      (en_adapt),
    .test_enable (test_mode),
    .gclk        (clk_adapt)
  );

  clock_gate u_cg_fb (
    .clk         (clk_dac),
    .enable      (en_fb),
    .test_enable (test_mode),
    .gclk        (clk_fb)
  );

  clock_gate u_cg_reg (
    .clk         (clk_dac),
    .enable      (en_reg),
    .test_enable (test_mode),
    .gclk        (clk_reg)
  );

  // stream FIFO
  logic        rd_valid;
  logic [1:0]  rd_kind;
  logic [31:0] rd_data;
  logic        rd_ready;
  logic        rd_not_empty;
  logic        bb_side_reset;

  bb_rx u_bb_rx (
    .clk_bb        (clk_bb),
    .rst_bb_n      (rst_bb_sync_n),
    .bb_data       (bb_data),
    .bb_kind       (bb_kind),
    .bb_valid      (bb_valid),
    .bb_ready      (bb_ready),
    .clk_dac       (clk_dac),
    .clk_rd        (clk_framer),
    .rst_dac_n     (rst_dac_sync_n),
    .rd_valid      (rd_valid),
    .rd_kind       (rd_kind),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .rd_not_empty  (rd_not_empty),
    .bb_side_reset (bb_side_reset)
  );

  // register port
  logic        acc_req;
  logic        acc_cancel;
  logic        acc_write;
  logic [13:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        irq_level;

  reg_port u_reg_port (
    .clk_bb     (clk_bb),
    .rst_bb_n   (rst_bb_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_error  (reg_error),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .clk_dac    (clk_dac),
    .clk_reg    (clk_reg),
    .rst_dac_n  (rst_dac_sync_n),
    .en_reg     (en_reg),
    .acc_req    (acc_req),
    .acc_cancel (acc_cancel),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error),
    .irq_level  (irq_level)
  );

  // settings
  logic        cfg_tx_en;
  logic        cfg_fb_en;
  logic        cfg_cap_en;
  logic        cfg_adapt_auto;
  logic        cfg_iq_swap;
  logic        cmd_adapt;
  logic [31:0] cfg_resp_delay;
  logic [15:0] cfg_path_trim;
  logic [15:0] loop_delay;
  logic        loop_valid;
  logic [7:0]  cfg_spread;
  logic [10:0] cfg_seed_i;
  logic [10:0] cfg_seed_q;
  logic [2:0]  cfg_sep;
  logic [3:0]  cfg_filt_n;
  logic [3:0]  cfg_filt_m;
  logic [3:0]  cfg_fb_phase;
  logic [15:0] cfg_cap_offset;
  logic [3:0]  cfg_mu;
  logic [7:0]  cfg_lag_base;
  logic [14:0] cfg_clamp;

  // table bus
  logic               tbl_req;
  logic               tbl_write;
  logic [13:0]        tbl_addr;
  logic [31:0]        tbl_wdata;
  logic [31:0]        tbl_rdata_interp;
  logic [31:0]        tbl_rdata_pd;
  logic [31:0]        tbl_rdata_capture;
  logic               tbl_wait;
  logic               tbl_interp;
  logic [PD_TAPS-1:0] tbl_gain;
  logic               tbl_capture;
  logic               tbl_start;
  logic               tbl_done;

  // schedule and status
  logic [31:0] time_now;
  logic        time_valid;
  logic        armed;
  logic        burst_active;
  logic        adapt_active;
  logic [31:0] burst_start;
  logic        burst_open;
  logic [3:0]  burst_phase;
  logic        burst_end;
  logic        epoch_valid;
  logic [27:0] epoch_start;
  logic [3:0]  epoch_phase;
  logic [1:0]  full_halves;
  logic        msg_open;
  logic        framer_busy;
  logic        ev_epoch_late;
  logic        ev_epoch_dropped;
  logic        ev_overlap;
  logic        ev_time_sync;
  logic        ev_msg_error;
  logic        ev_msg_discarded;

  // burst samples
  logic        chip_valid;
  logic        chip_neg_i;
  logic        chip_neg_q;
  logic        x_valid;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        y_valid;
  logic [13:0] y_i;
  logic [13:0] y_q;

  // feedback, capture and adaptation
  logic [11:0] fb_i;
  logic [11:0] fb_q;
  logic        fb_locked;
  logic        ev_recentre;
  logic        ev_lost;
  logic        adc_side_reset;
  logic [7:0]  capture_latency;
  logic [7:0]  cap_latency;
  logic        cap_busy;
  logic        cap_valid;
  logic        ev_cap_done;
  logic        adapt_start;
  logic        adapt_abort;
  logic        adapt_busy;
  logic        ev_adapt_done;
  logic        ev_adapt_incomplete;
  logic        ev_lag;
  logic [8:0]  lag;
  logic        lag_valid;
  logic [23:0] peak;
  logic [11:0] pass_cycles;
  logic        adapt_read;
  logic [8:0]  adapt_ref_addr;
  logic [8:0]  adapt_fb_addr;
  logic [31:0] adapt_ref_rdata;
  logic [31:0] adapt_fb_rdata;
  logic        adapt_update;
  logic        adapt_step;
  logic [31:0] adapt_ref_conj;
  logic [31:0] adapt_error;

  csr u_csr (
    .clk                 (clk_dac),
    .rst_n               (rst_dac_sync_n),
    .acc_req             (acc_req),
    .acc_cancel          (acc_cancel),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata),
    .acc_error           (acc_error),
    .irq_level           (irq_level),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_rdata_interp    (tbl_rdata_interp),
    .tbl_rdata_pd        (tbl_rdata_pd),
    .tbl_rdata_capture   (tbl_rdata_capture),
    .tbl_wait            (tbl_wait),
    .tbl_interp          (tbl_interp),
    .tbl_gain            (tbl_gain),
    .tbl_capture         (tbl_capture),
    .tbl_start           (tbl_start),
    .tbl_done            (tbl_done),
    .cfg_tx_en           (cfg_tx_en),
    .cfg_fb_en           (cfg_fb_en),
    .cfg_cap_en          (cfg_cap_en),
    .cfg_adapt_auto      (cfg_adapt_auto),
    .cfg_iq_swap         (cfg_iq_swap),
    .cmd_adapt           (cmd_adapt),
    .cfg_resp_delay      (cfg_resp_delay),
    .cfg_path_trim       (cfg_path_trim),
    .loop_delay          (loop_delay),
    .loop_valid          (loop_valid),
    .cfg_spread          (cfg_spread),
    .cfg_seed_i          (cfg_seed_i),
    .cfg_seed_q          (cfg_seed_q),
    .cfg_sep             (cfg_sep),
    .cfg_filt_n          (cfg_filt_n),
    .cfg_filt_m          (cfg_filt_m),
    .cfg_fb_phase        (cfg_fb_phase),
    .cfg_cap_offset      (cfg_cap_offset),
    .cfg_mu              (cfg_mu),
    .cfg_lag_base        (cfg_lag_base),
    .cfg_clamp           (cfg_clamp),
    .time_now            (time_now),
    .time_valid          (time_valid),
    .armed               (armed),
    .burst_active        (burst_active),
    .adapt_active        (adapt_active),
    .fb_locked           (fb_locked),
    .cap_valid           (cap_valid),
    .full_halves         (full_halves),
    .msg_open            (msg_open),
    .burst_start         (burst_start),
    .ev_lag              (ev_lag),
    .lag                 (lag),
    .lag_valid           (lag_valid),
    .peak                (peak),
    .pass_cycles         (pass_cycles),
    .cap_latency         (cap_latency),
    .burst_end           (burst_end),
    .ev_epoch_late       (ev_epoch_late),
    .ev_epoch_dropped    (ev_epoch_dropped),
    .ev_overlap          (ev_overlap),
    .ev_msg_error        (ev_msg_error),
    .ev_msg_discarded    (ev_msg_discarded),
    .ev_adapt_done       (ev_adapt_done),
    .ev_adapt_incomplete (ev_adapt_incomplete),
    .ev_recentre         (ev_recentre),
    .ev_lost             (ev_lost),
    .ev_time_sync        (ev_time_sync),
    .ev_cap_done         (ev_cap_done)
  );

  servo u_servo (
    .clk              (clk_dac),
    .rst_n            (rst_dac_sync_n),
    .time_sync        (time_sync),
    .cfg_tx_en        (cfg_tx_en),
    .cfg_fb_en        (cfg_fb_en),
    .cfg_adapt_auto   (cfg_adapt_auto),
    .cmd_adapt        (cmd_adapt),
    .rd_not_empty     (rd_not_empty),
    .bb_side_reset    (bb_side_reset),
    .framer_busy      (framer_busy),
    .full_halves      (full_halves),
    .epoch_valid      (epoch_valid),
    .epoch_start      (epoch_start),
    .epoch_phase      (epoch_phase),
    .burst_open       (burst_open),
    .burst_phase      (burst_phase),
    .burst_end        (burst_end),
    .y_valid          (y_valid),
    .cap_busy         (cap_busy),
    .ev_cap_done      (ev_cap_done),
    .adapt_busy       (adapt_busy),
    .adapt_start      (adapt_start),
    .adapt_abort      (adapt_abort),
    .adc_side_reset   (adc_side_reset),
    .tbl_wait         (tbl_wait),
    .tbl_interp       (tbl_interp),
    .tbl_gain         (tbl_gain),
    .tbl_capture      (tbl_capture),
    .tbl_start        (tbl_start),
    .tbl_done         (tbl_done),
    .time_now         (time_now),
    .time_valid       (time_valid),
    .armed            (armed),
    .burst_active     (burst_active),
    .adapt_active     (adapt_active),
    .burst_start      (burst_start),
    .ev_epoch_late    (ev_epoch_late),
    .ev_epoch_dropped (ev_epoch_dropped),
    .ev_overlap       (ev_overlap),
    .ev_time_sync     (ev_time_sync),
    .en_framer        (en_framer),
    .en_interp        (en_interp),
    .en_tap           (en_tap),
    .en_capture       (en_capture),
    .en_adapt         (en_adapt),
    .en_fb            (en_fb)
  );

  framer u_framer (
    .clk              (clk_framer),
    .rst_n            (rst_dac_sync_n),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_data          (rd_data),
    .rd_ready         (rd_ready),
    .bb_side_reset    (bb_side_reset),
    .cfg_resp_delay   (cfg_resp_delay),
    .cfg_path_trim    (cfg_path_trim),
    .loop_delay       (loop_delay),
    .loop_valid       (loop_valid),
    .cfg_spread       (cfg_spread),
    .cfg_seed_i       (cfg_seed_i),
    .cfg_seed_q       (cfg_seed_q),
    .burst_open       (burst_open),
    .burst_end        (burst_end),
    .epoch_valid      (epoch_valid),
    .epoch_start      (epoch_start),
    .epoch_phase      (epoch_phase),
    .full_halves      (full_halves),
    .msg_open         (msg_open),
    .framer_busy      (framer_busy),
    .ev_msg_error     (ev_msg_error),
    .ev_msg_discarded (ev_msg_discarded),
    .chip_valid       (chip_valid),
    .chip_neg_i       (chip_neg_i),
    .chip_neg_q       (chip_neg_q)
  );

  interp u_interp (
    .clk              (clk_interp),
    .rst_n            (rst_dac_sync_n),
    .burst_open       (burst_open),
    .burst_phase      (burst_phase),
    .chip_valid       (chip_valid),
    .chip_neg_i       (chip_neg_i),
    .chip_neg_q       (chip_neg_q),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata_interp (tbl_rdata_interp),
    .x_valid          (x_valid),
    .x_i              (x_i),
    .x_q              (x_q)
  );

  pd u_pd (
    .clk_tap        (clk_tap),
    .rst_n          (rst_dac_sync_n),
    .burst_open     (burst_open),
    .x_valid        (x_valid),
    .x_i            (x_i),
    .x_q            (x_q),
    .y_valid        (y_valid),
    .y_i            (y_i),
    .y_q            (y_q),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata_pd   (tbl_rdata_pd),
    .cfg_mu         (cfg_mu),
    .cfg_clamp      (cfg_clamp),
    .adapt_update   (adapt_update),
    .adapt_step     (adapt_step),
    .adapt_ref_conj (adapt_ref_conj),
    .adapt_error    (adapt_error)
  );

  dac_port u_dac_port (
    .clk       (clk_dac),
    .rst_n     (rst_dac_sync_n),
    .iq_swap   (cfg_iq_swap),
    .y_valid   (y_valid),
    .y_i       (y_i),
    .y_q       (y_q),
    .dac_valid (dac_valid),
    .dac_i     (dac_i),
    .dac_q     (dac_q)
  );

  adc_port u_adc_port (
    .clk_adc         (clk_adc),
    .rst_adc_n       (rst_adc_sync_n),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .adc_valid       (adc_valid),
    .clk_dac         (clk_dac),
    .clk_fb          (clk_fb),
    .rst_dac_n       (rst_dac_sync_n),
    .cfg_fb_en       (cfg_fb_en),
    .cfg_sep         (cfg_sep),
    .cfg_filt_n      (cfg_filt_n),
    .cfg_filt_m      (cfg_filt_m),
    .cfg_fb_phase    (cfg_fb_phase),
    .capture_busy    (cap_busy),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .fb_locked       (fb_locked),
    .ev_recentre     (ev_recentre),
    .ev_lost         (ev_lost),
    .adc_side_reset  (adc_side_reset),
    .capture_latency (capture_latency)
  );

  capture u_capture (
    .clk_capture       (clk_capture),
    .rst_n             (rst_dac_sync_n),
    .burst_open        (burst_open),
    .cfg_cap_en        (cfg_cap_en),
    .cfg_cap_offset    (cfg_cap_offset),
    .x_valid           (x_valid),
    .x_i               (x_i),
    .x_q               (x_q),
    .fb_i              (fb_i),
    .fb_q              (fb_q),
    .fb_locked         (fb_locked),
    .capture_latency   (capture_latency),
    .cap_busy          (cap_busy),
    .cap_valid         (cap_valid),
    .ev_cap_done       (ev_cap_done),
    .cap_latency       (cap_latency),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rdata_capture (tbl_rdata_capture),
    .adapt_read        (adapt_read),
    .adapt_ref_addr    (adapt_ref_addr),
    .adapt_fb_addr     (adapt_fb_addr),
    .adapt_ref_rdata   (adapt_ref_rdata),
    .adapt_fb_rdata    (adapt_fb_rdata)
  );

  adapt u_adapt (
    .clk_adapt           (clk_adapt),
    .rst_n               (rst_dac_sync_n),
    .adapt_start         (adapt_start),
    .adapt_abort         (adapt_abort),
    .adapt_busy          (adapt_busy),
    .ev_adapt_done       (ev_adapt_done),
    .ev_adapt_incomplete (ev_adapt_incomplete),
    .cfg_lag_base        (cfg_lag_base),
    .ev_lag              (ev_lag),
    .lag                 (lag),
    .lag_valid           (lag_valid),
    .peak                (peak),
    .pass_cycles         (pass_cycles),
    .adapt_read          (adapt_read),
    .adapt_ref_addr      (adapt_ref_addr),
    .adapt_fb_addr       (adapt_fb_addr),
    .adapt_ref_rdata     (adapt_ref_rdata),
    .adapt_fb_rdata      (adapt_fb_rdata),
    .adapt_update        (adapt_update),
    .adapt_step          (adapt_step),
    .adapt_ref_conj      (adapt_ref_conj),
    .adapt_error         (adapt_error)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
