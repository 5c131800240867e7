module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
