// Two-stage synchronizer; the first stage feeds only the second
module sync_cell #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Only the reset synchronizers of the host clock clear. We let the others
  // follow their input through a reset of either domain, so they hold the
  // true level the moment the reset ends.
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
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
