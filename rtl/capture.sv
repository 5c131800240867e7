module capture (
  input  logic        clk_capture,
  input  logic        rst_n,

  // burst samples and feedback
  input  logic        burst_open,
  input  logic        cfg_cap_en,
  input  logic [15:0] cfg_cap_offset,
  input  logic        x_valid,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        fb_locked,
  input  logic [7:0]  capture_latency,

  // capture state
  output logic        cap_busy,
  output logic        cap_valid,
  output logic        ev_cap_done,
  output logic [7:0]  cap_latency,

  // table bus
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [13:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata_capture,

  // pair reads for the adaptation pass
  input  logic        adapt_read,
  input  logic [8:0]  adapt_ref_addr,
  input  logic [8:0]  adapt_fb_addr,
  output logic [31:0] adapt_ref_rdata,
  output logic [31:0] adapt_fb_rdata
);

  logic        clk;

  assign clk = clk_capture;

  // window: skip CAP_OFFSET samples, then store 512 pairs
  logic        armed;
  logic        running;
  logic        started;
  logic        locked_throughout;
  logic        filled;
  logic [15:0] skip;
  logic [8:0]  pair;
  logic [1:0]  drain;
  logic        store;
  logic        last_pair;
  logic        burst_end;

  assign store = running && x_valid && skip == 16'd0;
  assign last_pair = store && pair == 9'd511;
  assign burst_end = running && started && !x_valid;

  // the last write lands two edges after it is presented, so cap_busy is held
  // until then to keep the region clocked. the capture latency is kept at the
  // last pair, which a complete capture shares with all 512 because S and
  // FB_PHASE hold while locked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
      locked_throughout <= 1'b0;
      filled <= 1'b0;
      skip <= '0;
      pair <= '0;
      drain <= '0;
      cap_busy <= 1'b0;
      cap_valid <= 1'b0;
      ev_cap_done <= 1'b0;
      // L at the reset S and FB_PHASE
      cap_latency <= 8'd96;
    end else begin
      ev_cap_done <= 1'b0;
      if (burst_open && cfg_cap_en) begin
        armed <= 1'b1;
        running <= 1'b1;
        started <= 1'b0;
        locked_throughout <= 1'b1;
        filled <= 1'b0;
        skip <= cfg_cap_offset;
        pair <= '0;
        drain <= '0;
        cap_busy <= 1'b1;
        cap_valid <= 1'b0;
      end else if (running) begin
        if (x_valid) begin
          started <= 1'b1;
        end
        if (x_valid && skip != 16'd0) begin
          skip <= skip - 16'd1;
        end
        if (store) begin
          pair <= pair + 9'd1;
          locked_throughout <= locked_throughout && fb_locked;
        end
        if (last_pair) begin
          filled <= 1'b1;
          cap_latency <= capture_latency;
        end
        if (last_pair || burst_end) begin
          running <= 1'b0;
          drain <= 2'd2;
        end
      end else if (armed) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          ev_cap_done <= locked_throughout && filled;
          cap_valid <= locked_throughout && filled;
        end
        if (drain == 2'd0) begin
          armed <= 1'b0;
          cap_busy <= 1'b0;
        end
      end
    end
  end

  // SRAM requests: burst writes, table accesses and pass reads never overlap
  logic        table_hit;
  logic        ref_req;
  logic        ref_write;
  logic [8:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        fb_req;
  logic        fb_write;
  logic [8:0]  fb_addr;
  logic [31:0] fb_wdata;

  assign table_hit = tbl_req && tbl_addr[13:10] == 4'b1100;

  always_comb begin
    ref_req = store || adapt_read || (table_hit && !tbl_addr[9]);
    fb_req = store || adapt_read || (table_hit && tbl_addr[9]);
    ref_write = store || (table_hit && tbl_write);
    fb_write = store || (table_hit && tbl_write);
    ref_addr = adapt_ref_addr;
    fb_addr = adapt_fb_addr;
    ref_wdata = {x_i, x_q};
    fb_wdata = {{4{fb_i[11]}}, fb_i, {4{fb_q[11]}}, fb_q};
    if (table_hit) begin
      ref_addr = tbl_addr[8:0];
      fb_addr = tbl_addr[8:0];
      ref_wdata = tbl_wdata;
      fb_wdata = tbl_wdata;
    end else if (store) begin
      ref_addr = pair;
      fb_addr = pair;
    end
  end

  sram_512x32 u_ref (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ref_req),
    .write (ref_write),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (adapt_ref_rdata)
  );

  sram_512x32 u_fb (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (fb_req),
    .write (fb_write),
    .addr  (fb_addr),
    .wdata (fb_wdata),
    .rdata (adapt_fb_rdata)
  );

  // table read data, four cycles after the request
  logic [2:0]  table_read;
  logic        table_fb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= '0;
      table_fb <= 1'b0;
      tbl_rdata_capture <= '0;
    end else begin
      table_read <= {table_read[1:0], table_hit && !tbl_write};
      if (table_hit) begin
        table_fb <= tbl_addr[9];
      end
      if (table_read[2]) begin
        tbl_rdata_capture <= table_fb ? adapt_fb_rdata : adapt_ref_rdata;
      end
    end
  end

endmodule
