module csr
  import inbound_tx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // register access from reg_port
  input  logic               acc_req,
  input  logic               acc_write,
  input  logic [13:0]        acc_addr,
  input  logic [31:0]        acc_wdata,
  input  logic               acc_cancel,
  output logic               acc_done,
  output logic [31:0]        acc_rdata,
  output logic               acc_error,
  output logic               irq_level,

  // table bus
  output logic               tbl_req,
  output logic               tbl_write,
  output logic [13:0]        tbl_addr,
  output logic [31:0]        tbl_wdata,
  input  logic [31:0]        tbl_rdata_interp,
  input  logic [31:0]        tbl_rdata_pd,
  input  logic [31:0]        tbl_rdata_capture,

  // table access arbitration in the servo
  output logic               tbl_wait,
  output logic               tbl_interp,
  output logic [PD_TAPS-1:0] tbl_gain,
  output logic               tbl_capture,
  input  logic               tbl_start,
  input  logic               tbl_done,

  // settings
  output logic               cfg_tx_en,
  output logic               cfg_fb_en,
  output logic               cfg_cap_en,
  output logic               cfg_adapt_auto,
  output logic               cfg_iq_swap,
  output logic               cmd_adapt,
  output logic [31:0]        cfg_resp_delay,
  output logic [15:0]        cfg_path_trim,
  output logic [15:0]        loop_delay,
  output logic               loop_valid,
  output logic [7:0]         cfg_spread,
  output logic [10:0]        cfg_seed_i,
  output logic [10:0]        cfg_seed_q,
  output logic [2:0]         cfg_sep,
  output logic [3:0]         cfg_filt_n,
  output logic [3:0]         cfg_filt_m,
  output logic [3:0]         cfg_fb_phase,
  output logic [15:0]        cfg_cap_offset,
  output logic [3:0]         cfg_mu,
  output logic [7:0]         cfg_lag_base,
  output logic [14:0]        cfg_clamp,

  // status
  input  logic [31:0]        time_now,
  input  logic               time_valid,
  input  logic               armed,
  input  logic               burst_active,
  input  logic               adapt_active,
  input  logic               fb_locked,
  input  logic               cap_valid,
  input  logic [1:0]         full_halves,
  input  logic               msg_open,
  input  logic [31:0]        burst_start,

  // adaptation results
  input  logic               ev_lag,
  input  logic [8:0]         lag,
  input  logic               lag_valid,
  input  logic [23:0]        peak,
  input  logic [11:0]        pass_cycles,
  input  logic [7:0]         cap_latency,

  // events
  input  logic               burst_end,
  input  logic               ev_epoch_late,
  input  logic               ev_epoch_dropped,
  input  logic               ev_overlap,
  input  logic               ev_msg_error,
  input  logic               ev_msg_discarded,
  input  logic               ev_adapt_done,
  input  logic               ev_adapt_incomplete,
  input  logic               ev_recentre,
  input  logic               ev_lost,
  input  logic               ev_time_sync,
  input  logic               ev_cap_done
);

  localparam logic [31:0] ID_VALUE = 32'h54580100 + 32'(PD_TAPS);

  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_STATUS       = 5'h02;
  localparam logic [4:0] ADDR_IRQ_STATUS   = 5'h03;
  localparam logic [4:0] ADDR_IRQ_ENABLE   = 5'h04;
  localparam logic [4:0] ADDR_TIME         = 5'h05;
  localparam logic [4:0] ADDR_RESP_DELAY   = 5'h06;
  localparam logic [4:0] ADDR_PATH_TRIM    = 5'h07;
  localparam logic [4:0] ADDR_LOOP_DELAY   = 5'h08;
  localparam logic [4:0] ADDR_SPREAD       = 5'h09;
  localparam logic [4:0] ADDR_CODE_SEED    = 5'h0a;
  localparam logic [4:0] ADDR_FB_CTRL      = 5'h0b;
  localparam logic [4:0] ADDR_CAP_OFFSET   = 5'h0c;
  localparam logic [4:0] ADDR_ADAPT_CTRL   = 5'h0d;
  localparam logic [4:0] ADDR_ADAPT_CLAMP  = 5'h0e;
  localparam logic [4:0] ADDR_COMMAND      = 5'h0f;
  localparam logic [4:0] ADDR_BURST_START  = 5'h10;
  localparam logic [4:0] ADDR_ADAPT_LAG    = 5'h11;
  localparam logic [4:0] ADDR_ADAPT_PEAK   = 5'h12;
  localparam logic [4:0] ADDR_ADAPT_CYCLES = 5'h13;

  logic [4:0]  ctrl;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_events;
  logic [11:0] irq_clear;

  logic        reg_space;
  logic        reg_mapped;
  logic        reg_read_only;
  logic        table_hit;
  logic        access_error;
  logic        reg_write;
  logic        reg_done;
  logic        tbl_finish;
  logic [31:0] reg_rdata;
  logic [31:0] table_rdata;
  logic [4:0]  reg_addr;

  logic [11:0] lag_offset;
  logic [15:0] loop_offset;

  // address decode
  assign reg_addr = acc_addr[4:0];
  assign reg_space = acc_addr[13:5] == '0;
  assign reg_mapped = reg_space && reg_addr <= ADDR_ADAPT_CYCLES;
  assign reg_read_only = reg_addr == ADDR_ID || reg_addr == ADDR_STATUS || reg_addr == ADDR_TIME || reg_addr >= ADDR_BURST_START;

  always_comb begin
    tbl_interp = acc_addr[13:11] == 3'b010;
    tbl_capture = acc_addr[13:10] == 4'b1100;
    for (int m = 0; m < PD_TAPS; m++) begin
      tbl_gain[m] = acc_addr[13:11] == 3'b100 && acc_addr[10:9] == 2'(m);
    end
  end

  assign table_hit = tbl_interp || tbl_capture || tbl_gain != '0;
  assign access_error = !(reg_mapped || table_hit) || (reg_mapped && acc_write && reg_read_only);
  assign reg_write = acc_req && acc_write && reg_mapped && !reg_read_only;

  // access sequencing, table accesses wait for the servo's grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      tbl_wait <= 1'b0;
    end else begin
      reg_done <= acc_req && !(table_hit && !access_error);
      if (acc_cancel) begin
        tbl_wait <= 1'b0;
      end else if (acc_req && table_hit) begin
        tbl_wait <= 1'b1;
      end else if (tbl_done) begin
        tbl_wait <= 1'b0;
      end
    end
  end

  // a cancel can meet a grant that the servo has already counted, so the
  // table strobe and the answer follow tbl_wait rather than the count alone
  assign tbl_req = tbl_start && tbl_wait;
  assign tbl_finish = tbl_done && tbl_wait;
  assign tbl_write = acc_write;
  assign tbl_addr = acc_addr;
  assign tbl_wdata = acc_wdata;

  always_comb begin
    table_rdata = tbl_rdata_capture;
    if (tbl_interp) begin
      table_rdata = tbl_rdata_interp;
    end else if (tbl_gain != '0) begin
      table_rdata = tbl_rdata_pd;
    end
  end

  assign acc_done = reg_done || tbl_finish;
  assign acc_error = reg_done && access_error;

  always_comb begin
    acc_rdata = '0;
    if (!acc_write) begin
      if (tbl_finish) begin
        acc_rdata = table_rdata;
      end else if (reg_done && !access_error) begin
        acc_rdata = reg_rdata;
      end
    end
  end

  // register read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:           reg_rdata = ID_VALUE;
      ADDR_CTRL:         reg_rdata[4:0] = ctrl;
      ADDR_STATUS:       reg_rdata[10:0] = {msg_open, full_halves, tbl_wait, cap_valid, fb_locked, loop_valid, adapt_active, burst_active, armed, time_valid};
      ADDR_IRQ_STATUS:   reg_rdata[11:0] = irq_status;
      ADDR_IRQ_ENABLE:   reg_rdata[11:0] = irq_enable;
      ADDR_TIME:         reg_rdata = time_now;
      ADDR_RESP_DELAY:   reg_rdata = cfg_resp_delay;
      ADDR_PATH_TRIM:    reg_rdata[15:0] = cfg_path_trim;
      ADDR_LOOP_DELAY:   reg_rdata[15:0] = loop_delay;
      ADDR_SPREAD:       reg_rdata[7:0] = cfg_spread;
      ADDR_CODE_SEED:    reg_rdata = {5'h0, cfg_seed_q, 5'h0, cfg_seed_i};
      ADDR_FB_CTRL:      reg_rdata[15:0] = {cfg_fb_phase, cfg_filt_m, cfg_filt_n, 1'b0, cfg_sep};
      ADDR_CAP_OFFSET:   reg_rdata[15:0] = cfg_cap_offset;
      ADDR_ADAPT_CTRL:   reg_rdata[15:0] = {cfg_lag_base, 4'h0, cfg_mu};
      ADDR_ADAPT_CLAMP:  reg_rdata[14:0] = cfg_clamp;
      ADDR_BURST_START:  reg_rdata = burst_start;
      ADDR_ADAPT_LAG:    reg_rdata = {lag_valid, 22'h0, lag};
      ADDR_ADAPT_PEAK:   reg_rdata = {{8{peak[23]}}, peak};
      ADDR_ADAPT_CYCLES: reg_rdata[11:0] = pass_cycles;
      default: ;
    endcase
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      irq_enable <= '0;
      cfg_resp_delay <= '0;
      cfg_path_trim <= '0;
      cfg_spread <= '0;
      cfg_seed_i <= '0;
      cfg_seed_q <= '0;
      cfg_sep <= 3'd4;
      cfg_filt_n <= 4'd2;
      cfg_filt_m <= 4'd4;
      cfg_fb_phase <= '0;
      cfg_cap_offset <= '0;
      cfg_mu <= '0;
      cfg_lag_base <= '0;
      cfg_clamp <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CTRL:        ctrl <= acc_wdata[4:0];
        ADDR_IRQ_ENABLE:  irq_enable <= acc_wdata[11:0];
        ADDR_RESP_DELAY:  cfg_resp_delay <= acc_wdata;
        ADDR_PATH_TRIM:   cfg_path_trim <= acc_wdata[15:0];
        ADDR_SPREAD:      cfg_spread <= acc_wdata[7:0];
        ADDR_CODE_SEED: begin
          cfg_seed_i <= acc_wdata[10:0];
          cfg_seed_q <= acc_wdata[26:16];
        end
        ADDR_FB_CTRL: begin
          cfg_sep <= acc_wdata[2:0];
          cfg_filt_n <= acc_wdata[7:4];
          cfg_filt_m <= acc_wdata[11:8];
          cfg_fb_phase <= acc_wdata[15:12];
        end
        ADDR_CAP_OFFSET:  cfg_cap_offset <= acc_wdata[15:0];
        ADDR_ADAPT_CTRL: begin
          cfg_mu <= acc_wdata[3:0];
          cfg_lag_base <= acc_wdata[15:8];
        end
        ADDR_ADAPT_CLAMP: cfg_clamp <= acc_wdata[14:0];
        default: ;
      endcase
    end
  end

  assign cfg_tx_en = ctrl[0];
  assign cfg_fb_en = ctrl[1];
  assign cfg_cap_en = ctrl[2];
  assign cfg_adapt_auto = ctrl[3];
  assign cfg_iq_swap = ctrl[4];
  assign cmd_adapt = reg_write && reg_addr == ADDR_COMMAND && acc_wdata[0];

  // loopback delay, 16 (lag - 10) - L with the latency kept with the capture
  assign lag_offset = {3'b000, lag} - 12'(PD_LATENCY);
  assign loop_offset = {lag_offset, 4'h0} - {8'h00, cap_latency};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_delay <= '0;
      loop_valid <= 1'b0;
    end else begin
      if (ev_lag && lag_valid) begin
        loop_delay <= loop_offset;
      end else if (reg_write && reg_addr == ADDR_LOOP_DELAY) begin
        loop_delay <= acc_wdata[15:0];
      end
      if (ev_lag && lag_valid) begin
        loop_valid <= 1'b1;
      end
    end
  end

  // interrupts, an event in the cycle of a clearing write stays set
  assign irq_events = {ev_cap_done, ev_time_sync, ev_lost, ev_recentre, ev_adapt_incomplete, ev_adapt_done,
                       ev_msg_discarded, ev_msg_error, ev_overlap, ev_epoch_dropped, ev_epoch_late, burst_end};
  assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? acc_wdata[11:0] : 12'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= (irq_status & irq_enable) != '0;
    end
  end

endmodule
