// Core-domain run bits, loaded from the host's held value by a four-phase
// request, which we take only while the link is up
module run_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_live,
  input  logic       request,
  input  logic [3:0] value,
  output logic       acknowledge,
  output logic [3:0] run
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      run <= '0;
    end else if (acknowledge) begin
      if (!request) begin
        acknowledge <= 1'b0;
      end
    end else if (request && link_live) begin
      acknowledge <= 1'b1;
      run <= value;
    end
  end

endmodule
