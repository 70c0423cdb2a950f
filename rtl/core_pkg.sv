// Shared sizes, encodings and maps of the packet core
package core_pkg;

  // Hardware contexts
  // Three come nearest the planned 16,000 cells of a partition at first synthesis
  localparam int NUM_CONTEXTS = 3;

  // With one context, context 1 still exists as a PC and a mask for the interrupt handler
  localparam int NUM_PCS = (NUM_CONTEXTS > 1) ? NUM_CONTEXTS : 2;
  localparam int NUM_BANKS = NUM_CONTEXTS;
  localparam int CTX_BITS = (NUM_PCS > 2) ? 2 : 1;
  localparam int BANK_BITS = (NUM_BANKS > 2) ? 2 : 1;

  // Register file slots addressed by {bank, register}. x0 and unbuilt banks read as zero.
  localparam int REGISTER_SLOTS = 2 ** (BANK_BITS + 4);

  // Major opcodes
  localparam logic [6:0] OPC_LOAD = 7'b0000011;
  localparam logic [6:0] OPC_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OPC_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPC_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPC_AUIPC = 7'b0010111;
  localparam logic [6:0] OPC_STORE = 7'b0100011;
  localparam logic [6:0] OPC_CUSTOM1 = 7'b0101011;
  localparam logic [6:0] OPC_OP = 7'b0110011;
  localparam logic [6:0] OPC_LUI = 7'b0110111;
  localparam logic [6:0] OPC_BRANCH = 7'b1100011;
  localparam logic [6:0] OPC_JALR = 7'b1100111;
  localparam logic [6:0] OPC_JAL = 7'b1101111;
  localparam logic [6:0] OPC_SYSTEM = 7'b1110011;

  localparam logic [31:0] INSN_CTX_WAIT = 32'h0000002B;

  // ALU operations
  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_op_e;

  // Result sources of the X stage
  typedef enum logic [1:0] {
    RESULT_ALU,
    RESULT_LINK,
    RESULT_CSR,
    RESULT_BITFIELD
  } result_e;

  // Bit-field operations, as funct3
  typedef enum logic [1:0] {
    BF_EXT = 2'b00,
    BF_EXTS = 2'b01,
    BF_INS = 2'b10
  } bf_op_e;

  // CSR operations, as funct3[1:0]
  typedef enum logic [1:0] {
    CSR_NONE = 2'b00,
    CSR_WRITE = 2'b01,
    CSR_SET = 2'b10,
    CSR_CLEAR = 2'b11
  } csr_op_e;

  // Access sizes, as funct3[1:0]
  localparam logic [1:0] SIZE_BYTE = 2'b00;
  localparam logic [1:0] SIZE_HALF = 2'b01;
  localparam logic [1:0] SIZE_WORD = 2'b10;

  // CSR numbers
  localparam logic [11:0] CSR_CYCLE = 12'hC00;
  localparam logic [11:0] CSR_CYCLEH = 12'hC80;
  localparam logic [11:0] CSR_INSTRET = 12'hC02;
  localparam logic [11:0] CSR_INSTRETH = 12'hC82;
  localparam logic [11:0] CSR_CTX_SEL = 12'h7C0;
  localparam logic [11:0] CSR_CTX_PC = 12'h7C1;
  localparam logic [11:0] CSR_CTX_MASK = 12'h7C2;
  localparam logic [11:0] CSR_EVT_PENDING = 12'h7C3;
  localparam logic [11:0] CSR_CTX_FAULT = 12'h7C4;
  localparam logic [11:0] CSR_CTX_SAVED_PC = 12'h7C5;
  localparam logic [11:0] CSR_CTX_ID = 12'hFC0;
  localparam logic [11:0] CSR_CTX_CAUSE = 12'hFC1;

  // Event bits of the MAC port. Wire events, compares and the doorbell follow from bit 8.
  localparam int EVT_RX_WORD = 0;
  localparam int EVT_TX_TAKEN = 1;
  localparam int EVT_FRAME_START = 2;
  localparam int EVT_FRAME_END = 3;
  localparam int EVT_ERROR = 4;

  // Events 0 to 4 and 8 to 28 exist, and registers keep only those bits
  localparam int EVENT_COUNT = 26;

  function automatic logic [EVENT_COUNT-1:0] pack_events(input logic [31:0] bits);
    pack_events = {bits[28:8], bits[4:0]};
  endfunction

  function automatic logic [31:0] unpack_events(input logic [EVENT_COUNT-1:0] events);
    unpack_events = {3'b000, events[EVENT_COUNT-1:5], 3'b000, events[4:0]};
  endfunction

  // MAC broadside registers, by word
  localparam logic [2:0] MAC_RX_DATA = 3'd0;
  localparam logic [2:0] MAC_RX_STATUS = 3'd1;
  localparam logic [2:0] MAC_TX_DATA = 3'd2;
  localparam logic [2:0] MAC_TX_FLAGS = 3'd3;
  localparam logic [2:0] MAC_TX_STATUS = 3'd4;

  // Decoded instruction
  typedef struct packed {
    logic fault;
    logic uses_rs1;
    logic uses_rs2;
    logic writes_rd;
    logic [3:0] rs1;
    logic [3:0] rs2;
    logic [3:0] rd;
    logic [31:0] imm;
    alu_op_e alu_op;
    logic src_a_pc;
    logic src_a_zero;
    logic src_b_imm;
    result_e result_sel;
    logic branch;
    logic jal;
    logic jalr;
    logic [2:0] condition;
    logic load;
    logic store;
    logic [1:0] size;
    logic load_unsigned;
    logic csr;
    csr_op_e csr_op;
    logic csr_imm;
    logic csr_write;
    logic [11:0] csr_addr;
    logic ctx_wait;
    bf_op_e bf_op;
    logic [4:0] bf_pos;
    logic [4:0] bf_len_m1;
  } decoded_t;

  // Load details carried to the load register or the return register
  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [3:0] rd;
    logic [1:0] size;
    logic load_unsigned;
    logic [1:0] offset;
  } load_tag_t;

endpackage
