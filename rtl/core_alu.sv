// Integer ALU of the X stage, whose adder also gives addresses and branch comparisons
module core_alu
  import core_pkg::*;
(
  input  alu_op_e op,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result,
  output logic [31:0] sum,
  output logic less_signed,
  output logic less_unsigned
);

  // Adder and comparisons
  logic subtract;
  logic [31:0] addend;
  logic [32:0] full_sum;

  assign subtract = (op == ALU_SUB) || (op == ALU_SLT) || (op == ALU_SLTU);
  assign addend = subtract ? ~operand_b : operand_b;
  assign full_sum = {1'b0, operand_a} + {1'b0, addend} + {32'b0, subtract};
  assign sum = full_sum[31:0];
  assign less_unsigned = ~full_sum[32];
  assign less_signed = (operand_a[31] != operand_b[31]) ? operand_a[31] : full_sum[31];

  // Shifts
  logic [4:0] amount;
  logic [31:0] shift_left;
  logic signed [32:0] extended;
  logic signed [32:0] shift_right;

  assign amount = operand_b[4:0];
  assign shift_left = operand_a << amount;
  assign extended = {(op == ALU_SRA) & operand_a[31], operand_a};
  assign shift_right = extended >>> amount;

  always_comb begin
    case (op)
      ALU_SLL: result = shift_left;
      ALU_SLT: result = {31'b0, less_signed};
      ALU_SLTU: result = {31'b0, less_unsigned};
      ALU_XOR: result = operand_a ^ operand_b;
      ALU_SRL,
      ALU_SRA: result = shift_right[31:0];
      ALU_OR: result = operand_a | operand_b;
      ALU_AND: result = operand_a & operand_b;
      default: result = sum;
    endcase
  end

endmodule
