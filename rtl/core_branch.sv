// Branch and jump resolution in the X stage
module core_branch (
  input  logic branch,
  input  logic jal,
  input  logic jalr,
  input  logic [2:0] condition,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic less_signed,
  input  logic less_unsigned,
  input  logic [31:0] pc,
  input  logic [31:0] imm,
  input  logic [31:0] register_target,
  output logic taken,
  output logic [31:0] target
);

  logic equal;
  logic condition_met;

  assign equal = (operand_a == operand_b);

  always_comb begin
    case (condition)
      3'b000: condition_met = equal;
      3'b001: condition_met = ~equal;
      3'b100: condition_met = less_signed;
      3'b101: condition_met = ~less_signed;
      3'b110: condition_met = less_unsigned;
      default: condition_met = ~less_unsigned;
    endcase
  end

  assign taken = jal | jalr | (branch & condition_met);
  assign target = jalr ? {register_target[31:1], 1'b0} : (pc + imm);

endmodule
