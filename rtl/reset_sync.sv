module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // with SYNC_ASSERT the port reset is sampled like any other input, so the
  // domain enters reset just after a clock edge and never mid-cycle
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
