// Register file: one bank of x1 to x15 for each context, two read ports, two write ports
//
// Every word has its own clock gate and sees an edge only when a write port names it. Port 1
// carries X results from the W register and port 2 the load register and shared-memory
// returns. When both name one word, port 1 holds the younger instruction and wins.
module core_regfile
  import core_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic [BANK_BITS-1:0] read_bank,
  input  logic [3:0] read_index1,
  input  logic [3:0] read_index2,
  output logic [31:0] read_data1,
  output logic [31:0] read_data2,

  input  logic write1_enable,
  input  logic [BANK_BITS-1:0] write1_bank,
  input  logic [3:0] write1_index,
  input  logic [31:0] write1_data,

  input  logic write2_enable,
  input  logic [BANK_BITS-1:0] write2_bank,
  input  logic [3:0] write2_index,
  input  logic [31:0] write2_data
);

  logic [31:0] words [REGISTER_SLOTS];

  for (genvar slot = 0; slot < REGISTER_SLOTS; slot++) begin : g_word
    if ((slot % 16) != 0 && (slot / 16) < NUM_BANKS) begin : g_live
      logic select1;
      logic select2;
      logic word_clk;
      logic [31:0] word_q;

      assign select1 = write1_enable & ({write1_bank, write1_index} == slot[BANK_BITS+3:0]);
      assign select2 = write2_enable & ({write2_bank, write2_index} == slot[BANK_BITS+3:0]);

      clock_gate u_gate (
        .clk(clk),
        .enable(select1 | select2),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= select1 ? write1_data : write2_data;
      end

      assign words[slot] = word_q;
    end else begin : g_zero
      // x0 and the slots of banks that are not built read as zero
      assign words[slot] = '0;
    end
  end

  assign read_data1 = words[{read_bank, read_index1}];
  assign read_data2 = words[{read_bank, read_index2}];

endmodule
