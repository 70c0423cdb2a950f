// Wire event lines: registered levels and one-cycle rising-edge pulses
module event_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] evt_in,
  output logic [15:0] level,
  output logic [15:0] rising
);

  logic [15:0] level_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_last <= '0;
      rising <= '0;
    end else begin
      level <= evt_in;
      level_last <= level;
      rising <= level & ~level_last;
    end
  end

endmodule
