module reg_port (
  // register port
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // access side
  input  logic        clk_dac,
  input  logic        clk_reg,
  input  logic        rst_dac_n,
  output logic        en_reg,
  output logic        acc_req,
  output logic        acc_cancel,
  output logic        acc_write,
  output logic [13:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  input  logic        irq_level
);

  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        pending;
  logic        req_line;
  logic        bb_up;
  logic        bb_echo;
  logic        dac_up_bb;
  logic        dac_echo_bb;
  logic        ack_bb;
  logic        start;

  logic        req_dac;
  logic        bb_up_dac;
  logic        bb_echo_reg;
  logic        dac_up;
  logic        dac_echo;
  logic        busy;
  logic        ack;
  logic        accept;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // access side state on clk_bb
  sync_cell u_dac_up_bb (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (dac_up),
    .q     (dac_up_bb)
  );

  sync_cell u_dac_echo_bb (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (dac_echo),
    .q     (dac_echo_bb)
  );

  sync_cell u_ack_bb (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_bb)
  );

  sync_cell u_irq (
    .clk   (clk_bb),
    .rst_n (rst_bb_n),
    .d     (irq_level),
    .q     (reg_irq)
  );

  // host side: a request is taken once both sides are linked and the last
  // acknowledge has been withdrawn
  assign start = reg_req && !reg_ack && !pending && !ack_bb && bb_up && dac_up_bb && dac_echo_bb;

  always_ff @(posedge clk_bb) begin
    if (start) begin
      host_write <= reg_write;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      bb_up <= 1'b0;
      pending <= 1'b0;
      req_line <= 1'b0;
    end else begin
      bb_up <= bb_up || !dac_echo_bb;
      if (start) begin
        pending <= 1'b1;
      end else if (ack_bb) begin
        pending <= 1'b0;
      end
      req_line <= (start || (pending && !ack_bb)) && dac_up_bb;
    end
  end

  // the echo falls only after the request line has been low for a cycle
  always_ff @(posedge clk_bb) begin
    bb_echo <= dac_up_bb || req_line;
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else if (pending && ack_bb) begin
      reg_ack <= 1'b1;
      reg_error <= answer_error;
      reg_rdata <= answer_rdata;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // host side state on clk_dac
  sync_cell u_req_dac (
    .clk   (clk_dac),
    .rst_n (1'b1),
    .d     (req_line),
    .q     (req_dac)
  );

  sync_cell u_bb_up_dac (
    .clk   (clk_dac),
    .rst_n (1'b1),
    .d     (bb_up),
    .q     (bb_up_dac)
  );

  sync_cell u_bb_echo_reg (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (bb_echo),
    .q     (bb_echo_reg)
  );

  // access side
  assign accept = req_dac && bb_up_dac && dac_up && !busy && !ack;

  // an access that the host side's reset cut is dropped, so that this side's
  // echo can fall and the host side can come back up without waiting for it
  assign acc_cancel = busy && !bb_up_dac;

  always_ff @(posedge clk_reg or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      dac_up <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      dac_up <= dac_up || !bb_echo_reg;
      acc_req <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (acc_done || acc_cancel) begin
        busy <= 1'b0;
      end
      if (busy && acc_done) begin
        ack <= 1'b1;
      end else if (!req_dac) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (accept) begin
      acc_write <= host_write;
      acc_addr <= host_addr;
      acc_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (busy && acc_done) begin
      answer_error <= acc_error;
      answer_rdata <= (acc_write || acc_error) ? 32'd0 : acc_rdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    dac_echo <= bb_up_dac || busy || ack;
  end

  // reg region enable, also held until both handshakes have settled
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      en_reg <= 1'b1;
    end else begin
      en_reg <= req_dac || busy || ack || !dac_up || dac_echo != bb_up_dac || bb_echo_reg != dac_up;
    end
  end

endmodule
