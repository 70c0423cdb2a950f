// AXI bridge between the host and core domains: five asynchronous FIFOs, the
// core-side engine, and a link handshake that resets them all together. The
// host side comes up while the core domain is out of reset, after a host reset
// only once it has seen the core side stop, and the core side starts only
// after it has seen the host side go down and come up again. So each side
// clears its FIFO ends while the other is down, and no end ever runs against
// a far end that still holds state from before a reset.
module axi_bridge (
  input  logic         scan_en,

  // Host side
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_alive,
  output logic         link_up,
  input  logic         aw_push,
  input  logic [29:0]  aw_word,
  input  logic         ar_push,
  input  logic [29:0]  ar_word,
  input  logic         w_push,
  input  logic [71:0]  w_word,
  output logic         w_full,
  output logic         r_valid,
  output logic [65:0]  r_word,
  input  logic         r_pop,
  output logic         b_valid,
  output logic [1:0]   b_resp,
  input  logic         b_pop,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         link_live,
  output logic         slot_valid,
  output logic         slot_write,
  output logic         slot_window,
  output logic [10:0]  slot_addr,
  output logic [63:0]  slot_wdata,
  output logic [7:0]   slot_strb,
  input  logic         slot_grant,
  input  logic         slot_rsp_valid,
  input  logic [63:0]  slot_rsp_data,
  output logic [3:0]   ram_req,
  output logic         ram_write,
  output logic [9:0]   ram_addr,
  output logic [31:0]  ram_wdata,
  output logic [3:0]   ram_strb,
  input  logic [3:0]   ram_rvalid,
  input  logic [127:0] ram_rdata,
  input  logic [3:0]   ram_halted,
  input  logic [3:0]   ram_run
);

  // Link handshake, core side
  logic host_up;
  logic core_run;
  logic host_down_seen;
  logic host_up_seen;

  sync_cell u_host_up_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (host_up),
    .q     (host_up_seen)
  );

  // We never take a host flag that was up before a core reset as the answer
  // to it, so the host side must be seen down first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run <= 1'b0;
      host_down_seen <= 1'b0;
    end else begin
      core_run <= host_up_seen & (core_run | host_down_seen);
      host_down_seen <= ~core_run & (host_down_seen | ~host_up_seen);
    end
  end

  assign link_live = core_run & host_up_seen;

  // Link handshake, host side
  // After a host reset, host_clear waits until the core side is seen stopped,
  // so we never come up against core-side FIFO ends that still hold state
  // from before the reset.
  logic host_clear;
  logic core_run_seen;

  sync_cell u_core_run_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_run),
    .q     (core_run_seen)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_clear <= 1'b0;
      host_up <= 1'b0;
    end else begin
      host_clear <= host_clear | ~core_run_seen;
      host_up <= link_up;
    end
  end

  assign link_up = host_clear & core_alive;

  // FIFOs towards the core
  logic        aw_valid;
  logic [29:0] aw_out;
  logic        aw_pop;
  logic        ar_valid;
  logic [29:0] ar_out;
  logic        ar_pop;
  logic        w_valid;
  logic [71:0] w_out;
  logic        w_pop;

  // The slave holds at most four bursts, so this FIFO never fills
  async_fifo #(.WIDTH(30), .WRITE_STATUS(1'b0)) u_aw_fifo (
    .write_clk    (host_clk),
    .write_rst_n  (host_rst_n),
    .write_run    (link_up),
    .write_push   (aw_push),
    .write_data   (aw_word),
    .write_full   (),
    .write_level  (),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_run     (core_run),
    .read_far_run (host_up_seen),
    .read_pop     (aw_pop),
    .read_valid   (aw_valid),
    .read_data    (aw_out),
    .scan_en      (scan_en)
  );

  // The slave holds at most four bursts, so this FIFO never fills
  async_fifo #(.WIDTH(30), .WRITE_STATUS(1'b0)) u_ar_fifo (
    .write_clk    (host_clk),
    .write_rst_n  (host_rst_n),
    .write_run    (link_up),
    .write_push   (ar_push),
    .write_data   (ar_word),
    .write_full   (),
    .write_level  (),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_run     (core_run),
    .read_far_run (host_up_seen),
    .read_pop     (ar_pop),
    .read_valid   (ar_valid),
    .read_data    (ar_out),
    .scan_en      (scan_en)
  );

  async_fifo #(.WIDTH(72)) u_w_fifo (
    .write_clk    (host_clk),
    .write_rst_n  (host_rst_n),
    .write_run    (link_up),
    .write_push   (w_push),
    .write_data   (w_word),
    .write_full   (w_full),
    .write_level  (),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_run     (core_run),
    .read_far_run (host_up_seen),
    .read_pop     (w_pop),
    .read_valid   (w_valid),
    .read_data    (w_out),
    .scan_en      (scan_en)
  );

  // FIFOs towards the host
  logic        r_push;
  logic [65:0] r_in;
  logic [2:0]  r_level;
  logic        b_push;
  logic [1:0]  b_in;

  async_fifo #(.WIDTH(66)) u_r_fifo (
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_run    (core_run),
    .write_push   (r_push),
    .write_data   (r_in),
    .write_full   (),
    .write_level  (r_level),
    .read_clk     (host_clk),
    .read_rst_n   (host_rst_n),
    .read_run     (link_up),
    .read_far_run (core_run_seen),
    .read_pop     (r_pop),
    .read_valid   (r_valid),
    .read_data    (r_word),
    .scan_en      (scan_en)
  );

  // One entry for each write burst that the slave holds, at most four
  async_fifo #(.WIDTH(2), .WRITE_STATUS(1'b0)) u_b_fifo (
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_run    (core_run),
    .write_push   (b_push),
    .write_data   (b_in),
    .write_full   (),
    .write_level  (),
    .read_clk     (host_clk),
    .read_rst_n   (host_rst_n),
    .read_run     (link_up),
    .read_far_run (core_run_seen),
    .read_pop     (b_pop),
    .read_valid   (b_valid),
    .read_data    (b_resp),
    .scan_en      (scan_en)
  );

  // Core-side engine
  host_engine u_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .link_run       (link_live),
    .aw_valid       (aw_valid),
    .aw_word        (aw_out),
    .aw_pop         (aw_pop),
    .ar_valid       (ar_valid),
    .ar_word        (ar_out),
    .ar_pop         (ar_pop),
    .w_valid        (w_valid),
    .w_word         (w_out),
    .w_pop          (w_pop),
    .r_level        (r_level),
    .r_push         (r_push),
    .r_word         (r_in),
    .b_push         (b_push),
    .b_resp         (b_in),
    .slot_valid     (slot_valid),
    .slot_write     (slot_write),
    .slot_window    (slot_window),
    .slot_addr      (slot_addr),
    .slot_wdata     (slot_wdata),
    .slot_strb      (slot_strb),
    .slot_grant     (slot_grant),
    .slot_rsp_valid (slot_rsp_valid),
    .slot_rsp_data  (slot_rsp_data),
    .ram_req        (ram_req),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_strb       (ram_strb),
    .ram_rvalid     (ram_rvalid),
    .ram_rdata      (ram_rdata),
    .ram_halted     (ram_halted),
    .ram_run        (ram_run)
  );

endmodule
