module dac_port (
  input  logic        clk,
  input  logic        rst_n,

  // CTRL.IQ_SWAP, taken between bursts
  input  logic        iq_swap,

  // predistorter output
  input  logic        y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,

  // DAC pins
  output logic        dac_valid,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q
);

  logic burst_swap;

  // the burst's copy of IQ_SWAP loads only while no burst sample arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_swap <= 1'b0;
    end else if (!y_valid) begin
      burst_swap <= iq_swap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_valid <= y_valid;
      dac_i <= y_valid ? (burst_swap ? y_q : y_i) : '0;
      dac_q <= y_valid ? (burst_swap ? y_i : y_q) : '0;
    end
  end

endmodule
