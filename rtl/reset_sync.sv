// Reset synchronizer with a scan bypass after the second stage
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic synced_n,
  output logic rst_n
);

  // With ASYNC_ASSERT clear we take both edges of the pin at a clock edge, so
  // every flop behind this reset changes just after an edge.
  if (ASYNC_ASSERT) begin : g_async_assert
    sync_cell #(.CLEAR(1'b1)) u_sync (
      .clk   (clk),
      .rst_n (reset_pin_n),
      .d     (1'b1),
      .q     (synced_n)
    );
  end else begin : g_sync_assert
    sync_cell u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (reset_pin_n),
      .q     (synced_n)
    );
  end

  // Scan bypass, one 2:1 mux per reset
  // Its select is static in each mode, so the mux never switches together
  // with an arm and cannot glitch the clears behind it.
  assign rst_n = test_mode ? reset_pin_n : synced_n;

endmodule
