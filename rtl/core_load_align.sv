// Byte and half-word selection with sign or zero extension of a loaded word
module core_load_align
  import core_pkg::*;
(
  input  logic [31:0] word,
  input  logic [1:0] size,
  input  logic load_unsigned,
  input  logic [1:0] offset,
  output logic [31:0] value
);

  logic [7:0] low_byte;
  logic [7:0] high_byte;
  logic byte_fill;
  logic half_fill;

  always_comb begin
    case ({offset[1], offset[0] & (size == SIZE_BYTE)})
      2'b00: low_byte = word[7:0];
      2'b01: low_byte = word[15:8];
      2'b10: low_byte = word[23:16];
      default: low_byte = word[31:24];
    endcase
  end

  assign high_byte = offset[1] ? word[31:24] : word[15:8];
  assign byte_fill = ~load_unsigned & low_byte[7];
  assign half_fill = ~load_unsigned & high_byte[7];

  always_comb begin
    case (size)
      SIZE_BYTE: value = {{24{byte_fill}}, low_byte};
      SIZE_HALF: value = {{16{half_fill}}, high_byte, low_byte};
      default: value = word;
    endcase
  end

endmodule
