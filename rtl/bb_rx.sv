module bb_rx (
  // stream port
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic [31:0] bb_data,
  input  logic [1:0]  bb_kind,
  input  logic        bb_valid,
  output logic        bb_ready,

  // read side
  input  logic        clk_dac,
  input  logic        clk_rd,
  input  logic        rst_dac_n,
  output logic        rd_valid,
  output logic [1:0]  rd_kind,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_not_empty,
  output logic        bb_side_reset
);

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int b = 2; b >= 0; b--) begin
      bin[b] = bin[b+1] ^ gray[b];
    end
    return bin;
  endfunction

  function automatic logic [3:0] bin_to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  logic [33:0] store [8];

  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray_next;
  logic        wr_up;
  logic        wr_echo;
  logic [3:0]  rd_gray_bb;
  logic        rd_up_bb;
  logic        rd_echo_bb;
  logic        bb_released;
  logic        ready;
  logic        push;
  logic        full_next;
  logic        clear;
  logic        clear_pending;

  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin;
  logic        rd_up;
  logic        rd_echo;
  logic [3:0]  wr_gray_dac;
  logic        wr_up_dac;
  logic        wr_echo_rd;
  logic        flush;
  logic        available;
  logic        load;

  // far side state on clk_bb
  for (genvar b = 0; b < 4; b++) begin : g_rd_gray_bb
    sync_cell u_sync (
      .clk   (clk_bb),
      .rst_n (1'b1),
      .d     (rd_gray[b]),
      .q     (rd_gray_bb[b])
    );
  end

  // the clk_dac reset clears this copy at once, so bb_ready falls as that
  // domain enters reset. rd_up is low when the reset is released and stays low
  // until the handshake, so the release cannot change the copy
  sync_cell u_rd_up_bb (
    .clk   (clk_bb),
    .rst_n (rst_dac_n),
    .d     (rd_up),
    .q     (rd_up_bb)
  );

  sync_cell u_rd_echo_bb (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (rd_echo),
    .q     (rd_echo_bb)
  );

  sync_cell u_bb_released (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (rst_bb_n),
    .q     (bb_released)
  );

  // write side
  assign bb_ready = ready && rd_up_bb;
  assign push = bb_valid && bb_ready;
  assign wr_bin = gray_to_bin(wr_gray);
  assign wr_gray_next = push ? bin_to_gray(wr_bin + 4'd1) : wr_gray;
  assign full_next = wr_gray_next == {~rd_gray_bb[3:2], rd_gray_bb[1:0]};

  // the pointer is cleared only while the read side is down and flushing, and
  // only once this side has been in reset long enough for the read side to have
  // seen it. wr_up waits for bb_released, so no clear can follow it.
  assign clear = !bb_released && !rd_up_bb;
  assign clear_pending = clear && wr_gray != 4'd0;

  always_ff @(posedge clk_bb) begin
    if (clear) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge clk_bb) begin
    if (push) begin
      store[wr_bin[2:0]] <= {bb_kind, bb_data};
    end
  end

  // the echo falls only once no word can still be pushed and the pointer is
  // final. ready keeps it up one cycle after a push that the clk_dac reset
  // cut close to the edge
  always_ff @(posedge clk_bb) begin
    wr_echo <= rd_up_bb || ready || clear_pending;
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      wr_up <= 1'b0;
      ready <= 1'b0;
    end else begin
      wr_up <= wr_up || (!rd_echo_bb && bb_released);
      ready <= wr_up && rd_echo_bb && rd_up_bb && !full_next;
    end
  end

  // write side state on clk_dac
  for (genvar b = 0; b < 4; b++) begin : g_wr_gray_dac
    sync_cell u_sync (
      .clk   (clk_dac),
      .rst_n (1'b1),
      .d     (wr_gray[b]),
      .q     (wr_gray_dac[b])
    );
  end

  sync_cell u_wr_up_dac (
    .clk   (clk_dac),
    .rst_n (1'b1),
    .d     (wr_up),
    .q     (wr_up_dac)
  );

  sync_cell u_wr_echo_rd (
    .clk   (clk_rd),
    .rst_n (1'b1),
    .d     (wr_echo),
    .q     (wr_echo_rd)
  );

  assign bb_side_reset = !wr_up_dac;

  // read side: head register, flushed while either side is down
  assign rd_bin = gray_to_bin(rd_gray);
  assign flush = !rd_up || !wr_up_dac;
  assign available = rd_gray != wr_gray_dac;
  assign load = available && !flush && (!rd_valid || rd_ready);

  always_ff @(posedge clk_rd) begin
    if (flush) begin
      rd_gray <= wr_gray_dac;
    end else if (load) begin
      rd_gray <= bin_to_gray(rd_bin + 4'd1);
    end
  end

  always_ff @(posedge clk_rd) begin
    if (load) begin
      {rd_kind, rd_data} <= store[rd_bin[2:0]];
    end
  end

  always_ff @(posedge clk_rd) begin
    rd_echo <= wr_up_dac;
  end

  always_ff @(posedge clk_rd or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      rd_up <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_up <= rd_up || !wr_echo_rd;
      if (flush) begin
        rd_valid <= 1'b0;
      end else if (load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // framer region demand, also held until both handshakes have settled
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      rd_not_empty <= 1'b1;
    end else begin
      rd_not_empty <= available || rd_valid || !rd_up || rd_echo != wr_up_dac || wr_echo_rd != rd_up;
    end
  end

endmodule
