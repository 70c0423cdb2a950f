// Shared-memory words that the host read back and compared in the latency run
`timescale 1ns/1ps

module shm_read_count (
  input logic        clk,
  input logic [3:0]  arid,
  input logic [16:0] araddr,
  input logic [7:0]  arlen,
  input logic [2:0]  arsize,
  input logic [1:0]  arburst,
  input logic        arvalid,
  input logic        arready,
  input logic [3:0]  rid,
  input logic        rvalid,
  input logic        rready
);
  import rte_ref_pkg::SHM_WORDS;

  // The bench's host_compare is the only reader with this ID in the latency
  // run, so every beat counted here went through its comparison with the model
  localparam logic [3:0] COMPARE_ID = 4'h7;

  int unsigned next_address [$];
  bit          word_read [SHM_WORDS];
  int          reads = 0;
  int          stray = 0;

  always @(posedge clk) begin
    if (arvalid && arready && arid == COMPARE_ID) begin
      if (arsize == 3'd3 && arburst == 2'b01)
        for (int beat = 0; beat <= arlen; beat++) next_address.push_back(araddr + 8 * beat);
      else
        stray += arlen + 1;
    end

    if (rvalid && rready && rid == COMPARE_ID) begin
      if (next_address.size() == 0) stray++;
      else begin
        int unsigned address;
        address = next_address.pop_front();
        if (address < 8 * SHM_WORDS) begin
          word_read[address / 8] = 1'b1;
          reads++;
        end
        else stray++;
      end
    end
  end

  final begin
    int covered;
    covered = 0;
    foreach (word_read[word]) covered += word_read[word];
    $display("WORDS compared %0d, distinct %0d of %0d, stray beats %0d", reads, covered, SHM_WORDS, stray);
  end
endmodule

bind balaguer_rte_tb shm_read_count u_shm_read_count (
  .clk(host_clk),
  .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen), .arsize(axi_arsize), .arburst(axi_arburst),
  .arvalid(axi_arvalid), .arready(axi_arready),
  .rid(axi_rid), .rvalid(axi_rvalid), .rready(axi_rready)
);
