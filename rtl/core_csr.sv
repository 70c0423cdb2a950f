// CSR read and write, cycle and instret counters, fault flag
module core_csr
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic counting,

  input  decoded_t decoded,
  input  logic x_fire,
  input  logic [CTX_BITS-1:0] x_ctx,
  input  logic [31:0] operand1,

  input  logic [CTX_BITS-1:0] ctx_sel,
  input  logic [31:0] selected_pc,
  input  logic [31:0] selected_mask,
  input  logic [31:0] pending,
  input  logic [31:0] saved_pc,
  input  logic [31:0] cause,

  output logic [31:0] read_data,
  output logic write_sel,
  output logic write_pc,
  output logic write_mask,
  output logic write_pending,
  output logic [31:0] write_value
);

  // Counters
  logic [63:0] cycle_count;
  logic [63:0] retired_count;
  logic fault_q;
  logic retire;
  logic cycle_clk;
  logic retire_clk;

  assign retire = x_fire;

  clock_gate u_cycle_gate (
    .clk(clk),
    .enable(counting | start),
    .test_enable(scan_en),
    .gated_clk(cycle_clk)
  );

  clock_gate u_retire_gate (
    .clk(clk),
    .enable(retire | start),
    .test_enable(scan_en),
    .gated_clk(retire_clk)
  );

  always_ff @(posedge cycle_clk) begin
    cycle_count <= start ? '0 : cycle_count + 64'd1;
  end

  always_ff @(posedge retire_clk) begin
    retired_count <= start ? '0 : retired_count + 64'd1;
  end

  // Read
  always_comb begin
    case (decoded.csr_addr)
      CSR_CYCLE: read_data = cycle_count[31:0];
      CSR_CYCLEH: read_data = cycle_count[63:32];
      CSR_INSTRET: read_data = retired_count[31:0];
      CSR_INSTRETH: read_data = retired_count[63:32];
      CSR_CTX_SEL: read_data = {{(32-CTX_BITS){1'b0}}, ctx_sel};
      CSR_CTX_PC: read_data = selected_pc;
      CSR_CTX_MASK: read_data = selected_mask;
      CSR_EVT_PENDING: read_data = pending;
      CSR_CTX_FAULT: read_data = {31'b0, fault_q};
      CSR_CTX_SAVED_PC: read_data = saved_pc;
      CSR_CTX_ID: read_data = {{(32-CTX_BITS){1'b0}}, x_ctx};
      CSR_CTX_CAUSE: read_data = cause;
      default: read_data = '0;
    endcase
  end

  // Write value as the instruction defines it. In a W1C register its ones are the bits to clear.
  logic [31:0] source;

  assign source = decoded.csr_imm ? decoded.imm : operand1;

  always_comb begin
    case (decoded.csr_op)
      CSR_SET: write_value = read_data | source;
      CSR_CLEAR: write_value = read_data & ~source;
      default: write_value = source;
    endcase
  end

  logic write_any;

  assign write_any = x_fire & decoded.csr_write;
  assign write_sel = write_any & (decoded.csr_addr == CSR_CTX_SEL);
  assign write_pc = write_any & (decoded.csr_addr == CSR_CTX_PC);
  assign write_mask = write_any & (decoded.csr_addr == CSR_CTX_MASK);
  assign write_pending = write_any & (decoded.csr_addr == CSR_EVT_PENDING);

  // Fault flag, set by an unsupported instruction
  logic set_fault;
  logic clear_fault;

  assign set_fault = x_fire & decoded.fault;
  assign clear_fault = write_any & (decoded.csr_addr == CSR_CTX_FAULT) & write_value[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
    end else if (start) begin
      fault_q <= 1'b0;
    end else if (set_fault) begin
      fault_q <= 1'b1;
    end else if (clear_fault) begin
      fault_q <= 1'b0;
    end
  end

endmodule
