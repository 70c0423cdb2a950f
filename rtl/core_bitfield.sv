// Bit-field extract and insert
//
// This unit sits in the X-stage bypass loop, so we keep the operand path to one funnel rotate
// followed by an AND-OR. Every mask and the sign-bit select come from the immediate alone and
// settle while the operands are still being read and bypassed.
module core_bitfield
  import core_pkg::*;
(
  input  bf_op_e op,
  input  logic [4:0] pos,
  input  logic [4:0] len_m1,
  input  logic [31:0] source,
  input  logic [31:0] destination,
  output logic [31:0] result
);

  // Masks from the immediate
  logic insert;
  logic [31:0] length_mask;
  logic [31:0] room_mask;
  logic [31:0] extract_mask;
  logic [31:0] insert_mask;
  logic [31:0] keep_mask;
  logic [5:0] field_top;

  assign insert = (op == BF_INS);
  assign length_mask = ~(32'hFFFF_FFFE << len_m1);
  assign room_mask = ~(32'hFFFF_FFFE << ~pos);
  assign extract_mask = length_mask & room_mask;
  assign insert_mask = length_mask << pos;
  assign keep_mask = insert ? insert_mask : extract_mask;
  assign field_top = {1'b0, pos} + {1'b0, len_m1};

  // Insert rotates left by pos, extract rotates right by pos
  logic [4:0] rotate_amount;
  logic [63:0] doubled;
  logic [63:0] shifted;
  logic [31:0] rotated;

  assign rotate_amount = insert ? (5'd0 - pos) : pos;
  assign doubled = {source, source};
  assign shifted = doubled >> rotate_amount;
  assign rotated = shifted[31:0];

  // A field that runs past bit 31 has a zero top bit
  logic sign;

  assign sign = (op == BF_EXTS) & ~field_top[5] & source[field_top[4:0]];

  // Bits outside the field
  logic [31:0] fill;

  always_comb begin
    if (insert) begin
      fill = destination & ~insert_mask;
    end else if (sign) begin
      fill = ~extract_mask;
    end else begin
      fill = '0;
    end
  end

  assign result = (rotated & keep_mask) | fill;

endmodule
