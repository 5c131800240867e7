module sram_256x32 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req,
  input  logic              write,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,
  output logic [31:0]       rdata
);

  logic              men_q;
  logic              wen_q;
  logic              ren_q;
  logic [7:0]        addr_q;
  logic [31:0]       din_q;
  logic [31:0]       dout;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & write;
      ren_q <= req & ~write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q <= wdata;
  end

  // read data register at the macro outputs, which hold the last read word,
  // so it loads on every edge with no enable in the way of the 6.4 ns access
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

endmodule
