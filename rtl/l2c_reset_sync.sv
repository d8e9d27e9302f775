// ==============================================================
//  l2c_reset_sync.sv  Reset synchroniser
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
  end else begin : g_clocked_assert
    logic settle;

    // The first flop holds the assertion, however short. The output changes
    // only at clock edges, so that the handshake gates and every register of
    // the domain take the reset at the same edge, and the two flops behind
    // the first resolve its metastability at both edges of the reset.
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        capture <= 1'b0;
      end else begin
        capture <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      settle <= capture;
      rst_n <= settle;
    end
  end

endmodule
