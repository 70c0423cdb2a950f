// Reset synchronizer with a scan bypass after the last stage. The core
// domain's version delays its entry into reset, so the host ports have
// stopped before the core logic behind them goes into reset, and holds the
// reset for a minimum time that the host side is sure to see.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic synced_n,
  output logic settled,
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

    assign settled = synced_n;
  end else begin : g_sync_assert
    logic pin_seen_n;
    logic [2:0] pin_history_n;
    logic [2:0] reset_history_n;
    logic enter;
    logic held_long;

    sync_cell u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (reset_pin_n),
      .q     (pin_seen_n)
    );

    // Entry after four successive low samples
    // The host side stops taking transfers within two of its edges of the
    // pin's fall. Four samples put our entry at least five core periods
    // after the fall, which leaves a host period and more in hand.
    assign enter = ~pin_seen_n & ~|pin_history_n;

    // Release once the pin is seen high again, after four cycles in reset
    // at least, so the host's synchronizer always sees the reset.
    assign held_long = ~synced_n & ~|reset_history_n;

    // These flops have no reset of their own. With the pin held low every
    // one of them is known within seven edges.
    always_ff @(posedge clk) begin
      pin_history_n <= {pin_history_n[1:0], pin_seen_n};
      reset_history_n <= {reset_history_n[1:0], synced_n};
      synced_n <= ~enter & (synced_n | (pin_seen_n & held_long));
      settled <= pin_seen_n & synced_n;
    end
  end

  // Scan bypass, one 2:1 mux per reset
  // Its select is static in each mode, so the mux never switches together
  // with an arm and cannot glitch the clears behind it.
  assign rst_n = test_mode ? reset_pin_n : synced_n;

endmodule
