// Instruction decode of the X stage
//
// We decode the instruction register into the controls of the X stage. Anything the core does
// not implement, and any instruction that names x16 to x31, comes out as a no-operation with
// the fault flag set, so the rest of the pipeline never sees its effects.
module core_decode
  import core_pkg::*;
(
  input  logic [31:0] insn,
  output decoded_t decoded
);

  logic [6:0] opcode;
  logic [4:0] rd_field;
  logic [2:0] funct3;
  logic [4:0] rs1_field;
  logic [4:0] rs2_field;
  logic [6:0] funct7;

  assign opcode = insn[6:0];
  assign rd_field = insn[11:7];
  assign funct3 = insn[14:12];
  assign rs1_field = insn[19:15];
  assign rs2_field = insn[24:20];
  assign funct7 = insn[31:25];

  // Immediates by format
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign imm_i = {{20{insn[31]}}, insn[31:20]};
  assign imm_s = {{20{insn[31]}}, insn[31:25], insn[11:7]};
  assign imm_b = {{19{insn[31]}}, insn[31], insn[7], insn[30:25], insn[11:8], 1'b0};
  assign imm_u = {insn[31:12], 12'b0};
  assign imm_j = {{11{insn[31]}}, insn[31], insn[19:12], insn[20], insn[30:21], 1'b0};

  // CSR numbers that exist
  logic csr_known;

  always_comb begin
    case (insn[31:20])
      CSR_CYCLE,
      CSR_CYCLEH,
      CSR_INSTRET,
      CSR_INSTRETH,
      CSR_CTX_SEL,
      CSR_CTX_PC,
      CSR_CTX_MASK,
      CSR_EVT_PENDING,
      CSR_CTX_FAULT,
      CSR_CTX_SAVED_PC,
      CSR_CTX_ID,
      CSR_CTX_CAUSE: csr_known = 1'b1;
      default: csr_known = 1'b0;
    endcase
  end

  // Format decode
  decoded_t raw;
  logic legal;
  logic names_rd;
  logic names_rs1;
  logic names_rs2;

  always_comb begin
    raw = '0;
    raw.rs1 = rs1_field[3:0];
    raw.rs2 = rs2_field[3:0];
    raw.rd = rd_field[3:0];
    raw.imm = imm_i;
    raw.alu_op = ALU_ADD;
    raw.result_sel = RESULT_ALU;
    raw.condition = funct3;
    raw.size = funct3[1:0];
    raw.load_unsigned = funct3[2];
    raw.csr_op = csr_op_e'(funct3[1:0]);
    raw.csr_imm = funct3[2];
    raw.csr_addr = insn[31:20];
    raw.bf_op = bf_op_e'(funct3[1:0]);
    raw.bf_pos = insn[24:20];
    raw.bf_len_m1 = insn[29:25];
    legal = 1'b0;
    names_rd = 1'b0;
    names_rs1 = 1'b0;
    names_rs2 = 1'b0;

    case (opcode)
      OPC_LUI: begin
        legal = 1'b1;
        names_rd = 1'b1;
        raw.writes_rd = 1'b1;
        raw.imm = imm_u;
        raw.src_a_zero = 1'b1;
        raw.src_b_imm = 1'b1;
      end

      OPC_AUIPC: begin
        legal = 1'b1;
        names_rd = 1'b1;
        raw.writes_rd = 1'b1;
        raw.imm = imm_u;
        raw.src_a_pc = 1'b1;
        raw.src_b_imm = 1'b1;
      end

      OPC_JAL: begin
        legal = 1'b1;
        names_rd = 1'b1;
        raw.writes_rd = 1'b1;
        raw.imm = imm_j;
        raw.jal = 1'b1;
        raw.result_sel = RESULT_LINK;
      end

      OPC_JALR: begin
        legal = (funct3 == 3'b000);
        names_rd = 1'b1;
        names_rs1 = 1'b1;
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.src_b_imm = 1'b1;
        raw.jalr = 1'b1;
        raw.result_sel = RESULT_LINK;
      end

      OPC_BRANCH: begin
        legal = (funct3 != 3'b010) && (funct3 != 3'b011);
        names_rs1 = 1'b1;
        names_rs2 = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.uses_rs2 = 1'b1;
        raw.imm = imm_b;
        raw.alu_op = ALU_SUB;
        raw.branch = 1'b1;
      end

      OPC_LOAD: begin
        legal = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010) || (funct3 == 3'b100) || (funct3 == 3'b101);
        names_rd = 1'b1;
        names_rs1 = 1'b1;
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.src_b_imm = 1'b1;
        raw.load = 1'b1;
      end

      OPC_STORE: begin
        legal = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010);
        names_rs1 = 1'b1;
        names_rs2 = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.uses_rs2 = 1'b1;
        raw.imm = imm_s;
        raw.src_b_imm = 1'b1;
        raw.store = 1'b1;
      end

      OPC_OP_IMM: begin
        names_rd = 1'b1;
        names_rs1 = 1'b1;
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.src_b_imm = 1'b1;
        legal = 1'b1;
        case (funct3)
          3'b000: raw.alu_op = ALU_ADD;
          3'b010: raw.alu_op = ALU_SLT;
          3'b011: raw.alu_op = ALU_SLTU;
          3'b100: raw.alu_op = ALU_XOR;
          3'b110: raw.alu_op = ALU_OR;
          3'b111: raw.alu_op = ALU_AND;
          3'b001: begin
            raw.alu_op = ALU_SLL;
            legal = (funct7 == 7'b0000000);
          end
          default: begin
            raw.alu_op = insn[30] ? ALU_SRA : ALU_SRL;
            legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
          end
        endcase
      end

      OPC_OP: begin
        names_rd = 1'b1;
        names_rs1 = 1'b1;
        names_rs2 = 1'b1;
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.uses_rs2 = 1'b1;
        legal = (funct7 == 7'b0000000);
        case (funct3)
          3'b000: begin
            raw.alu_op = insn[30] ? ALU_SUB : ALU_ADD;
            legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
          end
          3'b001: raw.alu_op = ALU_SLL;
          3'b010: raw.alu_op = ALU_SLT;
          3'b011: raw.alu_op = ALU_SLTU;
          3'b100: raw.alu_op = ALU_XOR;
          3'b101: begin
            raw.alu_op = insn[30] ? ALU_SRA : ALU_SRL;
            legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
          end
          3'b110: raw.alu_op = ALU_OR;
          default: raw.alu_op = ALU_AND;
        endcase
      end

      OPC_MISC_MEM: begin
        // FENCE orders nothing in this core
        legal = (funct3 == 3'b000);
      end

      OPC_SYSTEM: begin
        legal = (funct3 != 3'b000) && (funct3 != 3'b100) && csr_known;
        names_rd = 1'b1;
        names_rs1 = ~funct3[2];
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = ~funct3[2];
        raw.imm = {27'b0, rs1_field};
        raw.csr = 1'b1;
        raw.result_sel = RESULT_CSR;
        raw.csr_write = (funct3[1:0] == 2'b01) || (rs1_field != 5'd0);
      end

      OPC_CUSTOM0: begin
        legal = (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010) && (insn[31:30] == 2'b00);
        names_rd = 1'b1;
        names_rs1 = 1'b1;
        raw.writes_rd = 1'b1;
        raw.uses_rs1 = 1'b1;
        raw.result_sel = RESULT_BITFIELD;
        // bfins reads its destination through the second port
        raw.uses_rs2 = (funct3 == 3'b010);
        raw.rs2 = rd_field[3:0];
      end

      OPC_CUSTOM1: begin
        legal = (insn == INSN_CTX_WAIT);
        raw.ctx_wait = 1'b1;
      end

      default: begin
        legal = 1'b0;
      end
    endcase
  end

  // Registers above x15 make the instruction unsupported
  logic wide_register;

  assign wide_register = (names_rd & rd_field[4]) | (names_rs1 & rs1_field[4]) | (names_rs2 & rs2_field[4]);

  logic supported;

  assign supported = legal & ~wide_register;

  always_comb begin
    decoded = raw;
    decoded.fault = ~supported;
    decoded.uses_rs1 = raw.uses_rs1 & supported;
    decoded.uses_rs2 = raw.uses_rs2 & supported;
    decoded.writes_rd = raw.writes_rd & supported & (rd_field[3:0] != 4'd0);
    decoded.branch = raw.branch & supported;
    decoded.jal = raw.jal & supported;
    decoded.jalr = raw.jalr & supported;
    decoded.load = raw.load & supported;
    decoded.store = raw.store & supported;
    decoded.csr = raw.csr & supported;
    decoded.csr_write = raw.csr_write & raw.csr & supported;
    decoded.ctx_wait = raw.ctx_wait & supported;
  end

endmodule
