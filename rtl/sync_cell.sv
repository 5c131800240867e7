module sync_cell #(
  parameter logic RESET_VALUE = 1'b0,
  parameter logic FALLING_FIRST = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // a falling first stage leaves the second half a cycle to resolve
  if (FALLING_FIRST) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
      end else begin
        stage1 <= d;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
      end else begin
        stage1 <= d;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= stage1;
    end
  end

endmodule
