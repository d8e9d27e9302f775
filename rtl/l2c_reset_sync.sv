// ==============================================================
//  l2c_reset_sync.sv  Two-flop reset synchroniser
// ==============================================================

module l2c_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic capture;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        capture <= 1'b0;
        rst_n <= 1'b0;
      end else begin
        capture <= 1'b1;
        rst_n <= capture;
      end
    end
  end else begin : g_clocked
    // The assertion passes the flops as the release does. An asynchronous
    // clear would reach the handshake gates and the registers behind them
    // on different sides of a clock edge.
    always_ff @(posedge clk) begin
      capture <= arst_n;
      rst_n <= capture;
    end
  end

endmodule
