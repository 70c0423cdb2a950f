// Two- or three-stage synchronizer; each stage feeds only the next
module sync_cell #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0,
  parameter bit CLEAR_FIRST = 1'b0,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Only the host reset's synchronizer clears whole, and the host's copy of
  // the core reset pin clears its first stage. We let the others follow their
  // input through a reset of either domain, so they hold the true level the
  // moment the reset ends.
  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= '0;
        q    <= '0;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else if (CLEAR_FIRST) begin : g_clear_first
    // Only the first stage clears, so the output still moves at clock edges
    // alone. That stage can change between edges, so two stages follow it.
    logic [WIDTH-1:0] middle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= '0;
      end else begin
        meta <= d;
      end
    end

    always_ff @(posedge clk) begin
      middle <= meta;
      q      <= middle;
    end
  end else if (STAGES == 3) begin : g_plain_three
    logic [WIDTH-1:0] middle;

    always_ff @(posedge clk) begin
      meta   <= d;
      middle <= meta;
      q      <= middle;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
