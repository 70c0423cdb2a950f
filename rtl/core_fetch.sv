// Fetch: next PC, instruction RAM and the instruction register
//
// X drives the next PC straight onto the instruction RAM address pins, whose setup time is
// negative, and the RAM output goes into the instruction register with no logic in between.
// A stall disables the RAM so that its output holds the fetched word. A taken branch or
// ctx.wait kills the word in F, while a switch to another context lets it run in X as a
// trailing instruction of the old context.
module core_fetch
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic start,
  input  logic fetch_on,
  input  logic stall,

  input  logic context_select,
  input  logic [CTX_BITS-1:0] context_next,
  input  logic [31:0] context_pc,
  input  logic kill,
  input  logic redirect,
  input  logic [31:0] target,

  input  logic host_enable,
  input  logic host_capture,
  input  logic host_write,
  input  logic [8:0] host_address,
  input  logic [31:0] host_write_data,
  input  logic [31:0] host_write_mask,

  output logic [31:0] insn,
  output logic [31:0] x_pc,
  output logic [CTX_BITS-1:0] x_ctx,
  output logic x_valid,
  output logic [CTX_BITS-1:0] fetch_ctx,
  output logic x_trailing
);

  logic step;
  logic [31:0] f_pc;
  logic f_valid;
  logic [31:0] next_pc;

  assign step = fetch_on & ~stall;

  // Next PC
  always_comb begin
    if (start) begin
      next_pc = '0;
    end else if (context_select) begin
      next_pc = context_pc;
    end else if (redirect) begin
      next_pc = target;
    end else begin
      next_pc = f_pc + 32'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (start || step) begin
      f_pc <= next_pc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      fetch_ctx <= '0;
    end else begin
      if (start) begin
        f_valid <= 1'b1;
        fetch_ctx <= '0;
      end else if (step) begin
        f_valid <= 1'b1;
        if (context_select) begin
          fetch_ctx <= context_next;
        end
      end else if (!stall) begin
        f_valid <= 1'b0;
      end
    end
  end

  // Instruction RAM
  logic ram_enable;
  logic ram_write;
  logic [8:0] ram_address;
  logic [31:0] ram_read_data;

  assign ram_enable = start | step | host_enable;
  assign ram_write = host_enable & host_write;
  assign ram_address = host_enable ? host_address : next_pc[10:2];

  sram_512x32 u_instruction_ram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_address),
    .wdata(host_write_data),
    .wmask(host_write_mask),
    .rdata(ram_read_data)
  );

  // Instruction register, held by its clock gate so the RAM output reaches it directly. While
  // the core does not fetch, only a host read of the RAM loads it, since X is empty then.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(~stall & (fetch_on | host_capture)),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    insn <= ram_read_data;
    x_pc <= f_pc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_ctx <= '0;
    end else if (!stall) begin
      x_valid <= f_valid & fetch_on & ~kill;
      x_ctx <= fetch_ctx;
    end
  end

  assign x_trailing = x_valid & (x_ctx != fetch_ctx);

endmodule
