module dac_port (
  input  logic        clk,
  input  logic        rst_n,

  // predistorter output
  input  logic        y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,

  // DAC pins
  output logic        dac_valid,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_valid <= y_valid;
      dac_i <= y_valid ? y_i : '0;
      dac_q <= y_valid ? y_q : '0;
    end
  end

endmodule
