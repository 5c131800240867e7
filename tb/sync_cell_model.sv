module sync_cell #(
  parameter logic RESET_VALUE = 1'b0,
  parameter logic FALLING_FIRST = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // a change of d less than this from the first flip-flop's sampling edge, on either
  // side, resolves to the old or the new value at random (ns, at the bench's 1ns timescale)
  localparam realtime WINDOW = 0.150;

  logic    stage1 = RESET_VALUE;
  logic    current = 1'b0;
  logic    previous = 1'b0;
  realtime changed_at = -1.0e9;

  // input history
  always @(d) begin
    previous = current;
    current = d;
    changed_at = $realtime;
  end

  // The first stage decides one window after its edge, once d is known on both sides of it.
  // The second stage samples at least half a cycle later, so it never sees the delay.
  task automatic first_stage();
    logic settled;
    if (!rst_n) begin
      stage1 = RESET_VALUE;
      return;
    end

    // d may have changed in this time step ahead of the history update
    if (d != current) begin
      previous = current;
      current = d;
      changed_at = $realtime;
    end
    settled = ($realtime - changed_at <= WINDOW) ? previous : current;

    #(WINDOW);
    if (!rst_n) begin
      stage1 = RESET_VALUE;
    end else if (d == settled) begin
      stage1 = settled;
    end else begin
      stage1 = $urandom_range(1) == 1 ? d : settled;
    end
  endtask

  if (FALLING_FIRST) begin : g_falling
    always @(negedge clk or negedge rst_n) begin
      first_stage();
    end
  end else begin : g_rising
    always @(posedge clk or negedge rst_n) begin
      first_stage();
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= stage1;
    end
  end

endmodule
