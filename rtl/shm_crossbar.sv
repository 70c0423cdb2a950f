// Shared-memory crossbar: four 512x64 banks and the register window behind a
// fixed five-slot schedule (core 0 to 3, then the host). A core's request
// carries its context number to the register window's timer registers. In c1 the slot owner's
// request is muxed, decoded and registered straight into the bank pin flops. In
// c2 those flops drive the pins, in c3 each bank's output lands in its read
// register, and in c4 the read mux and lane select fill the return register.
module shm_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Core request queue heads, four lanes of each field
  input  logic [3:0]   core_req_valid,
  input  logic [3:0]   core_req_write,
  input  logic [51:0]  core_req_addr,
  input  logic [127:0] core_req_wdata,
  input  logic [15:0]  core_req_strb,
  input  logic [7:0]   core_req_ctx,
  output logic [3:0]   core_grant,
  output logic [3:0]   core_rsp_valid,
  output logic [31:0]  core_rsp_data,

  // Host slot
  input  logic         host_req_valid,
  input  logic         host_req_write,
  input  logic         host_req_window,
  input  logic [10:0]  host_req_addr,
  input  logic [63:0]  host_req_wdata,
  input  logic [7:0]   host_req_strb,
  output logic         host_grant,
  output logic         host_rsp_valid,
  output logic [63:0]  host_rsp_data,

  // Register window, written in c2 and read into its own register in c3
  output logic         window_write,
  output logic         window_read,
  output logic [4:0]   window_write_source,
  output logic [4:0]   window_read_source,
  output logic [1:0]   window_write_ctx,
  output logic [1:0]   window_read_ctx,
  output logic [4:0]   window_write_word,
  output logic [4:0]   window_read_word,
  output logic [1:0]   window_write_lanes,
  output logic [1:0]   window_read_lanes,
  output logic [63:0]  window_wdata,
  output logic [7:0]   window_strb,
  input  logic [63:0]  window_rdata
);

  // Slot ring, core 0 first after reset
  logic [4:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'b00001;
    end else begin
      slot <= {slot[3:0], slot[4]};
    end
  end

  assign core_grant = slot[3:0];
  assign host_grant = slot[4];

  // Requests of each source in one form: bank, row, lanes, data and byte mask
  logic [4:0]  source_valid;
  logic [4:0]  source_write;
  logic [4:0]  source_window;
  logic [1:0]  source_bank  [5];
  logic [8:0]  source_row   [5];
  logic [1:0]  source_lanes [5];
  logic [63:0] source_data  [5];
  logic [7:0]  source_mask  [5];
  logic [1:0]  source_ctx   [5];

  for (genvar n = 0; n < 4; n++) begin : g_core_request
    logic [12:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strb;

    assign addr = core_req_addr[13*n +: 13];
    assign wdata = core_req_wdata[32*n +: 32];
    assign strb = core_req_strb[4*n +: 4];

    assign source_valid[n] = core_req_valid[n];
    assign source_write[n] = core_req_write[n];
    assign source_window[n] = addr[12];
    assign source_bank[n] = addr[11:10];
    assign source_row[n] = addr[12] ? {4'b0000, addr[5:1]} : addr[9:1];
    assign source_lanes[n] = addr[0] ? 2'b10 : 2'b01;
    assign source_data[n] = {wdata, wdata};
    assign source_mask[n] = addr[0] ? {strb, 4'b0000} : {4'b0000, strb};
    assign source_ctx[n] = core_req_ctx[2*n +: 2];
  end

  assign source_valid[4] = host_req_valid;
  assign source_write[4] = host_req_write;
  assign source_window[4] = host_req_window;
  assign source_bank[4] = host_req_addr[10:9];
  assign source_row[4] = host_req_window ? {4'b0000, host_req_addr[4:0]} : host_req_addr[8:0];
  assign source_lanes[4] = 2'b11;
  assign source_data[4] = host_req_wdata;
  assign source_mask[4] = host_req_strb;
  assign source_ctx[4] = 2'b00;

  // c1: slot owner's request, AND-OR mux on the one-hot slot
  logic        pick_valid;
  logic        pick_write;
  logic        pick_window;
  logic [1:0]  pick_bank;
  logic [8:0]  pick_row;
  logic [1:0]  pick_lanes;
  logic [63:0] pick_data;
  logic [7:0]  pick_mask;
  logic [1:0]  pick_ctx;

  always_comb begin
    pick_valid = 1'b0;
    pick_write = 1'b0;
    pick_window = 1'b0;
    pick_bank = '0;
    pick_row = '0;
    pick_lanes = '0;
    pick_data = '0;
    pick_mask = '0;
    pick_ctx = '0;
    for (int n = 0; n < 5; n++) begin
      pick_valid = pick_valid | (slot[n] & source_valid[n]);
      pick_write = pick_write | (slot[n] & source_write[n]);
      pick_window = pick_window | (slot[n] & source_window[n]);
      pick_bank = pick_bank | ({2{slot[n]}} & source_bank[n]);
      pick_row = pick_row | ({9{slot[n]}} & source_row[n]);
      pick_lanes = pick_lanes | ({2{slot[n]}} & source_lanes[n]);
      pick_data = pick_data | ({64{slot[n]}} & source_data[n]);
      pick_mask = pick_mask | ({8{slot[n]}} & source_mask[n]);
      pick_ctx = pick_ctx | ({2{slot[n]}} & source_ctx[n]);
    end
  end

  // Bank pin flops, loaded at the end of c1
  // We give them no reset, so a reset can never move a bank pin between
  // edges. The enables still clear one cycle into a reset, because the
  // request valids they are built from are reset flops.
  logic [3:0]  pin_enable;
  logic        pin_write;
  logic [8:0]  pin_row;
  logic [63:0] pin_data;
  logic [7:0]  pin_mask;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pin_enable[b] <= pick_valid & ~pick_window & (pick_bank == b[1:0]);
    end
    pin_write <= pick_write;
    pin_row <= pick_row;
    pin_data <= pick_data;
    pin_mask <= pick_mask;
  end

  // c2 control
  logic       c2_valid;
  logic       c2_write;
  logic       c2_window;
  logic [4:0] c2_source;
  logic [1:0] c2_ctx;
  logic [1:0] c2_bank;
  logic [1:0] c2_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_write <= pick_write;
    c2_window <= pick_window;
    c2_source <= slot;
    c2_ctx <= pick_ctx;
    c2_bank <= pick_bank;
    c2_lanes <= pick_lanes;
  end

  // c2: banks
  logic [63:0] bit_mask;
  logic [63:0] bank_rdata [4];

  for (genvar i = 0; i < 8; i++) begin : g_bit_mask
    assign bit_mask[8*i +: 8] = {8{pin_mask[i]}};
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_512x64 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (pin_enable[b]),
      .write     (pin_write),
      .read      (~pin_write),
      .addr      (pin_row),
      .wdata     (pin_data),
      .bit_mask  (bit_mask),
      .rdata     (bank_rdata[b])
    );
  end

  // c2: register window write
  assign window_write = c2_valid & c2_window & c2_write;
  assign window_write_source = c2_source;
  assign window_write_ctx = c2_ctx;
  assign window_write_word = pin_row[4:0];
  assign window_write_lanes = c2_lanes;
  assign window_wdata = pin_data;
  assign window_strb = pin_mask;

  // c3 control
  logic       c3_valid;
  logic       c3_window;
  logic [4:0] c3_source;
  logic [1:0] c3_ctx;
  logic [1:0] c3_bank;
  logic [1:0] c3_lanes;
  logic [4:0] c3_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid & ~c2_write;
    end
  end

  always_ff @(posedge clk) begin
    c3_window <= c2_window;
    c3_source <= c2_source;
    c3_ctx <= c2_ctx;
    c3_bank <= c2_bank;
    c3_lanes <= c2_lanes;
    c3_word <= pin_row[4:0];
  end

  assign window_read = c3_valid & c3_window;
  assign window_read_source = c3_source;
  assign window_read_ctx = c3_ctx;
  assign window_read_word = c3_word;
  assign window_read_lanes = c3_lanes;

  // c3: bank read registers, one beside each bank's output pins
  // A bank's output holds its last read, so we clock its register only at
  // the end of a c3 in which that bank was read.
  logic [3:0]  read_capture;
  logic [63:0] bank_read [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_capture[b] <= c2_valid & ~c2_write & ~c2_window & (c2_bank == b[1:0]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_read
    logic        read_clk;
    logic [63:0] held;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_capture[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= bank_rdata[b];
    end

    assign bank_read[b] = held;
  end

  // c4 control
  logic       c4_valid;
  logic       c4_window;
  logic [4:0] c4_source;
  logic [1:0] c4_bank;
  logic       c4_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    c4_window <= c3_window;
    c4_source <= c3_source;
    c4_bank <= c3_bank;
    c4_upper <= c3_lanes == 2'b10;
  end

  // c4: read mux and lane select into the return register
  logic [63:0] read_word;
  logic [31:0] return_low;
  logic [31:0] return_high;
  logic [4:0]  return_valid;

  assign read_word = c4_window ? window_rdata : bank_read[c4_bank];

  always_ff @(posedge clk) begin
    return_low <= c4_upper ? read_word[63:32] : read_word[31:0];
    return_high <= read_word[63:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {5{c4_valid}} & c4_source;
    end
  end

  // c5: returns cross to their owners
  assign core_rsp_valid = return_valid[3:0];
  assign core_rsp_data = return_low;
  assign host_rsp_valid = return_valid[4];
  assign host_rsp_data = {return_high, return_low};

endmodule
