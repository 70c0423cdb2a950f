// X stage: operand bypass, ALU, bit-field unit, branch resolution and the W register
//
// Operands come from the register file or, for a younger value, from the W register or the
// second write port (load register or shared-memory return), matched on bank and register.
// The W register feeds the next instruction through the same bypass, so an ALU or bit-field
// result is usable at once. Loads do not use the W register but write through port 2.
module core_execute
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  decoded_t decoded,
  input  logic x_fire,
  input  logic [BANK_BITS-1:0] x_bank,
  input  logic [31:0] x_pc,

  input  logic [31:0] register_data1,
  input  logic [31:0] register_data2,

  input  logic port2_valid,
  input  logic [BANK_BITS-1:0] port2_bank,
  input  logic [3:0] port2_rd,
  input  logic [31:0] port2_data,

  input  logic [31:0] csr_read_data,

  output logic [31:0] operand1,
  output logic [31:0] operand2,
  output logic [31:0] address_sum,
  output logic [31:0] link,
  output logic taken,
  output logic [31:0] target,

  output logic w_write,
  output logic [BANK_BITS-1:0] w_bank,
  output logic [3:0] w_rd,
  output logic [31:0] w_data
);

  // Bypass
  logic w_hit1;
  logic w_hit2;
  logic port2_hit1;
  logic port2_hit2;

  assign w_hit1 = w_write & (w_bank == x_bank) & (w_rd == decoded.rs1);
  assign w_hit2 = w_write & (w_bank == x_bank) & (w_rd == decoded.rs2);
  assign port2_hit1 = port2_valid & (port2_bank == x_bank) & (port2_rd == decoded.rs1);
  assign port2_hit2 = port2_valid & (port2_bank == x_bank) & (port2_rd == decoded.rs2);

  always_comb begin
    if (w_hit1) begin
      operand1 = w_data;
    end else if (port2_hit1) begin
      operand1 = port2_data;
    end else begin
      operand1 = register_data1;
    end
  end

  always_comb begin
    if (w_hit2) begin
      operand2 = w_data;
    end else if (port2_hit2) begin
      operand2 = port2_data;
    end else begin
      operand2 = register_data2;
    end
  end

  // ALU operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    if (decoded.src_a_zero) begin
      operand_a = '0;
    end else if (decoded.src_a_pc) begin
      operand_a = x_pc;
    end else begin
      operand_a = operand1;
    end
  end

  assign operand_b = decoded.src_b_imm ? decoded.imm : operand2;

  // Functional units
  logic [31:0] alu_result;
  logic less_signed;
  logic less_unsigned;
  logic [31:0] bitfield_result;

  core_alu u_alu (
    .op(decoded.alu_op),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .result(alu_result),
    .sum(address_sum),
    .less_signed(less_signed),
    .less_unsigned(less_unsigned)
  );

  core_bitfield u_bitfield (
    .op(decoded.bf_op),
    .pos(decoded.bf_pos),
    .len_m1(decoded.bf_len_m1),
    .source(operand1),
    .destination(operand2),
    .result(bitfield_result)
  );

  core_branch u_branch (
    .branch(decoded.branch),
    .jal(decoded.jal),
    .jalr(decoded.jalr),
    .condition(decoded.condition),
    .operand_a(operand1),
    .operand_b(operand2),
    .less_signed(less_signed),
    .less_unsigned(less_unsigned),
    .pc(x_pc),
    .imm(decoded.imm),
    .register_target(address_sum),
    .taken(taken),
    .target(target)
  );

  assign link = x_pc + 32'd4;

  // Result select, with the bit-field unit last because it is the slowest source
  logic [31:0] other_result;
  logic [31:0] result;

  always_comb begin
    case (decoded.result_sel)
      RESULT_LINK: other_result = link;
      RESULT_CSR: other_result = csr_read_data;
      default: other_result = alu_result;
    endcase
  end

  assign result = (decoded.result_sel == RESULT_BITFIELD) ? bitfield_result : other_result;

  // W register
  logic w_write_next;

  assign w_write_next = x_fire & decoded.writes_rd & ~decoded.load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write <= 1'b0;
    end else begin
      w_write <= w_write_next;
    end
  end

  // The data takes no enable, so the bypass loop sees no extra mux. w_write qualifies it.
  always_ff @(posedge clk) begin
    w_bank <= x_bank;
    w_rd <= decoded.rd;
    w_data <= result;
  end

endmodule
