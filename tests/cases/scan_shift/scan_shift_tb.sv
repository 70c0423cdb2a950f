// CHAIN_COUNT and CHAIN_LENGTH come from the chains traced in the netlist
// under test. Define TOP_LEVEL for balaguer_rte; packet_core otherwise.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 40ns;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[index])
      if (CHAIN_LENGTH[index] > length) length = CHAIN_LENGTH[index];
    return length;
  endfunction

  localparam int MAX_LENGTH = longest();
  localparam int PATTERN_LENGTH = MAX_LENGTH + 64;
  localparam int ONE_AREA = 40;
  localparam int ALTERNATING_END = ONE_AREA + 64;

  // Walking one, then alternating bits, then a pseudo-random tail. The lone
  // one sits at a different place in each chain, and the tail's seed
  // differs too, so no chain can pass with another chain's pattern.
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1D37);
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        if (bit_index < ONE_AREA)
          pattern[chain][bit_index] = (bit_index == 8 + chain);
        else if (bit_index < ALTERNATING_END)
          pattern[chain][bit_index] = bit_index[0];
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  logic shift_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Functional inputs low, resets inactive, both scan controls high
`ifdef TOP_LEVEL
  balaguer_rte dut (
    .core_clk      (shift_clk),
    .host_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .host_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .p0rx_in_data  ('0), .p0rx_in_valid (1'b0), .p0rx_in_flags ('0), .p0rx_out_ready (1'b0),
    .p0tx_in_data  ('0), .p0tx_in_valid (1'b0), .p0tx_in_flags ('0), .p0tx_out_ready (1'b0),
    .p1rx_in_data  ('0), .p1rx_in_valid (1'b0), .p1rx_in_flags ('0), .p1rx_out_ready (1'b0),
    .p1tx_in_data  ('0), .p1tx_in_valid (1'b0), .p1tx_in_flags ('0), .p1tx_out_ready (1'b0),
    .evt_in        ('0),
    .reg_req       (1'b0), .reg_write (1'b0), .reg_addr ('0), .reg_wdata ('0),
    .axi_awid      ('0), .axi_awaddr ('0), .axi_awlen ('0), .axi_awsize ('0),
    .axi_awburst   ('0), .axi_awvalid (1'b0),
    .axi_wdata     ('0), .axi_wstrb ('0), .axi_wlast (1'b0), .axi_wvalid (1'b0),
    .axi_bready    (1'b0),
    .axi_arid      ('0), .axi_araddr ('0), .axi_arlen ('0), .axi_arsize ('0),
    .axi_arburst   ('0), .axi_arvalid (1'b0),
    .axi_rready    (1'b0)
  );
`else
  packet_core dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_in_data   ('0), .mac_in_valid (1'b0), .mac_in_flags ('0), .mac_out_ready (1'b0),
    .evt_in        ('0),
    .shm_grant     (1'b0), .shm_rsp_valid (1'b0), .shm_rsp_data ('0),
    .host_req      (1'b0), .host_write (1'b0), .host_addr ('0), .host_wdata ('0),
    .host_strb     ('0), .host_run (1'b0)
  );
`endif

  // After edge n, the last flop of a chain of length L holds the bit that
  // entered before edge n - L + 1, which is pattern bit n - L.
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  initial begin
    automatic int failed_chains = 0;
    if (CHAIN_COUNT != $bits(scan_in))
      $error("testbench has %0d scan inputs for %0d chains", $bits(scan_in), CHAIN_COUNT);
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] < 2) $error("chain %0d has length %0d", chain, CHAIN_LENGTH[chain]);

    @(negedge shift_clk);
    for (int edge_count = 0; edge_count < MAX_LENGTH + PATTERN_LENGTH; edge_count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = edge_count < PATTERN_LENGTH ? pattern[chain][edge_count] : 1'b0;
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int bit_index = edge_count + 1 - CHAIN_LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN_LENGTH) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'(pattern[chain][bit_index])) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: after edge %0d scan_out is %b, pattern bit %0d is %b",
                       chain, edge_count + 1, scan_out[chain], bit_index,
                       pattern[chain][bit_index]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_LENGTH) failed_chains++;
    end
    if (failed_chains != 0)
      $error("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
    else
      $display("SCAN SHIFT PASS %0d chains, %0d-bit pattern", CHAIN_COUNT, PATTERN_LENGTH);
    $finish;
  end

endmodule
