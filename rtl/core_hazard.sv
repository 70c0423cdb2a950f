// Stall conditions of the X stage
module core_hazard
  import core_pkg::*;
(
  input  logic x_valid,
  input  logic [BANK_BITS-1:0] x_bank,
  input  decoded_t decoded,

  input  logic [REGISTER_SLOTS-1:0] pending,

  input  logic w_load_valid,
  input  logic [BANK_BITS-1:0] w_load_bank,
  input  logic [3:0] w_load_rd,

  input  logic access_shared,
  input  logic access_local,
  input  logic queue_blocked,
  input  logic return_due,

  output logic stall
);

  // Shared-memory load still outstanding on a register this instruction names
  logic [BANK_BITS+3:0] slot1;
  logic [BANK_BITS+3:0] slot2;
  logic [BANK_BITS+3:0] slot_rd;
  logic pending_hit;

  assign slot1 = {x_bank, decoded.rs1};
  assign slot2 = {x_bank, decoded.rs2};
  assign slot_rd = {x_bank, decoded.rd};
  assign pending_hit = (decoded.uses_rs1 & pending[slot1]) | (decoded.uses_rs2 & pending[slot2]) | (decoded.writes_rd & pending[slot_rd]);

  // Data RAM or local I/O load in W, read at once
  logic load_use;

  assign load_use = w_load_valid & (w_load_bank == x_bank) & (w_load_rd != 4'd0) & ((decoded.uses_rs1 & (decoded.rs1 == w_load_rd)) | (decoded.uses_rs2 & (decoded.rs2 == w_load_rd)));

  // Request queue full
  logic queue_full;

  assign queue_full = access_shared & queue_blocked;

  // Load register and return register would share port 2 in the same cycle
  logic port2_conflict;

  assign port2_conflict = decoded.load & access_local & return_due;

  assign stall = x_valid & (pending_hit | load_use | queue_full | port2_conflict);

endmodule
