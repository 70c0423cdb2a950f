// Balaguer-RTE top: four packet cores around the shared memory, the timer and
// event router in the core domain, and the AXI slave and register port in the
// host domain. Every crossing between the two clocks sits here or in the AXI
// bridge and goes through sync_cell.
module balaguer_rte (
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        core_rst_n,
  input  logic        host_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out,

  // MAC broadside groups
  input  logic [31:0] p0rx_in_data,
  input  logic        p0rx_in_valid,
  input  logic [3:0]  p0rx_in_flags,
  output logic [31:0] p0rx_out_data,
  output logic        p0rx_out_valid,
  output logic [3:0]  p0rx_out_flags,
  input  logic        p0rx_out_ready,
  input  logic [31:0] p0tx_in_data,
  input  logic        p0tx_in_valid,
  input  logic [3:0]  p0tx_in_flags,
  output logic [31:0] p0tx_out_data,
  output logic        p0tx_out_valid,
  output logic [3:0]  p0tx_out_flags,
  input  logic        p0tx_out_ready,
  input  logic [31:0] p1rx_in_data,
  input  logic        p1rx_in_valid,
  input  logic [3:0]  p1rx_in_flags,
  output logic [31:0] p1rx_out_data,
  output logic        p1rx_out_valid,
  output logic [3:0]  p1rx_out_flags,
  input  logic        p1rx_out_ready,
  input  logic [31:0] p1tx_in_data,
  input  logic        p1tx_in_valid,
  input  logic [3:0]  p1tx_in_flags,
  output logic [31:0] p1tx_out_data,
  output logic        p1tx_out_valid,
  output logic [3:0]  p1tx_out_flags,
  input  logic        p1tx_out_ready,

  // Wire events and timer outputs
  input  logic [15:0] evt_in,
  output logic [3:0]  evt_out,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // AXI4 slave
  input  logic [3:0]  axi_awid,
  input  logic [16:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [16:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  // Resets
  logic core_reset_synced_n;
  logic core_reset_settled;
  logic core_reset_n;
  logic host_reset_synced_n;
  logic host_reset_n;

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .synced_n    (core_reset_synced_n),
    .settled     (core_reset_settled),
    .rst_n       (core_reset_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_host_reset (
    .clk         (host_clk),
    .reset_pin_n (host_rst_n),
    .test_mode   (test_mode),
    .synced_n    (host_reset_synced_n),
    .settled     (),
    .rst_n       (host_reset_n)
  );

  // Core-domain reset seen in the host domain
  // Two copies. The pin clears the first stage of core_accept at once, so the
  // ports stop taking transfers two or three host edges after the pin falls,
  // before the core domain enters reset. It returns only once the core domain
  // has left reset, or has seen the pin high again without entering it.
  // core_alive follows the core domain's reset itself, and drops the link,
  // the doorbells and the run request only once the core logic is in reset.
  logic core_accept;
  logic core_alive;

  sync_cell #(.CLEAR_FIRST(1'b1)) u_core_accept_sync (
    .clk   (host_clk),
    .rst_n (core_rst_n),
    .d     (core_reset_settled),
    .q     (core_accept)
  );

  sync_cell u_core_alive_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_reset_synced_n),
    .q     (core_alive)
  );

  // Host-domain reset seen in the core domain
  logic host_alive;

  sync_cell u_host_alive_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (host_reset_synced_n),
    .q     (host_alive)
  );

  // Packet cores
  logic [31:0]  mac_in_data   [4];
  logic [3:0]   mac_in_valid;
  logic [3:0]   mac_in_flags  [4];
  logic [31:0]  mac_out_data  [4];
  logic [3:0]   mac_out_valid;
  logic [3:0]   mac_out_flags [4];
  logic [3:0]   mac_out_ready;
  logic [3:0]   shm_req_valid;
  logic [3:0]   shm_req_write;
  logic [51:0]  shm_req_addr;
  logic [127:0] shm_req_wdata;
  logic [15:0]  shm_req_strb;
  logic [7:0]   shm_req_ctx;
  logic [3:0]   shm_grant;
  logic [3:0]   shm_rsp_valid;
  logic [31:0]  shm_rsp_data;
  logic [3:0]   ram_req;
  logic         ram_write;
  logic [9:0]   ram_addr;
  logic [31:0]  ram_wdata;
  logic [3:0]   ram_strb;
  logic [3:0]   ram_rvalid;
  logic [127:0] ram_rdata;
  logic [3:0]   run;
  logic [3:0]   halted;
  logic [15:0]  line_rising;
  logic [3:0]   compare_event;
  logic [3:0]   doorbell_event;

  assign mac_in_data[0] = p0rx_in_data;
  assign mac_in_data[1] = p0tx_in_data;
  assign mac_in_data[2] = p1rx_in_data;
  assign mac_in_data[3] = p1tx_in_data;
  assign mac_in_valid = {p1tx_in_valid, p1rx_in_valid, p0tx_in_valid, p0rx_in_valid};
  assign mac_in_flags[0] = p0rx_in_flags;
  assign mac_in_flags[1] = p0tx_in_flags;
  assign mac_in_flags[2] = p1rx_in_flags;
  assign mac_in_flags[3] = p1tx_in_flags;
  assign mac_out_ready = {p1tx_out_ready, p1rx_out_ready, p0tx_out_ready, p0rx_out_ready};

  assign p0rx_out_data = mac_out_data[0];
  assign p0tx_out_data = mac_out_data[1];
  assign p1rx_out_data = mac_out_data[2];
  assign p1tx_out_data = mac_out_data[3];
  assign p0rx_out_valid = mac_out_valid[0];
  assign p0tx_out_valid = mac_out_valid[1];
  assign p1rx_out_valid = mac_out_valid[2];
  assign p1tx_out_valid = mac_out_valid[3];
  assign p0rx_out_flags = mac_out_flags[0];
  assign p0tx_out_flags = mac_out_flags[1];
  assign p1rx_out_flags = mac_out_flags[2];
  assign p1tx_out_flags = mac_out_flags[3];

  packet_core u_core0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .mac_in_data   (mac_in_data[0]),
    .mac_in_valid  (mac_in_valid[0]),
    .mac_in_flags  (mac_in_flags[0]),
    .mac_out_data  (mac_out_data[0]),
    .mac_out_valid (mac_out_valid[0]),
    .mac_out_flags (mac_out_flags[0]),
    .mac_out_ready (mac_out_ready[0]),
    .evt_in        ({doorbell_event[0], compare_event, line_rising}),
    .shm_req_valid (shm_req_valid[0]),
    .shm_req_write (shm_req_write[0]),
    .shm_req_addr  (shm_req_addr[12:0]),
    .shm_req_wdata (shm_req_wdata[31:0]),
    .shm_req_strb  (shm_req_strb[3:0]),
    .shm_req_ctx   (shm_req_ctx[1:0]),
    .shm_grant     (shm_grant[0]),
    .shm_rsp_valid (shm_rsp_valid[0]),
    .shm_rsp_data  (shm_rsp_data),
    .host_req      (ram_req[0]),
    .host_write    (ram_write),
    .host_addr     (ram_addr),
    .host_wdata    (ram_wdata),
    .host_strb     (ram_strb),
    .host_rvalid   (ram_rvalid[0]),
    .host_rdata    (ram_rdata[31:0]),
    .host_run      (run[0]),
    .host_halted   (halted[0])
  );

  packet_core u_core1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .mac_in_data   (mac_in_data[1]),
    .mac_in_valid  (mac_in_valid[1]),
    .mac_in_flags  (mac_in_flags[1]),
    .mac_out_data  (mac_out_data[1]),
    .mac_out_valid (mac_out_valid[1]),
    .mac_out_flags (mac_out_flags[1]),
    .mac_out_ready (mac_out_ready[1]),
    .evt_in        ({doorbell_event[1], compare_event, line_rising}),
    .shm_req_valid (shm_req_valid[1]),
    .shm_req_write (shm_req_write[1]),
    .shm_req_addr  (shm_req_addr[25:13]),
    .shm_req_wdata (shm_req_wdata[63:32]),
    .shm_req_strb  (shm_req_strb[7:4]),
    .shm_req_ctx   (shm_req_ctx[3:2]),
    .shm_grant     (shm_grant[1]),
    .shm_rsp_valid (shm_rsp_valid[1]),
    .shm_rsp_data  (shm_rsp_data),
    .host_req      (ram_req[1]),
    .host_write    (ram_write),
    .host_addr     (ram_addr),
    .host_wdata    (ram_wdata),
    .host_strb     (ram_strb),
    .host_rvalid   (ram_rvalid[1]),
    .host_rdata    (ram_rdata[63:32]),
    .host_run      (run[1]),
    .host_halted   (halted[1])
  );

  packet_core u_core2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .mac_in_data   (mac_in_data[2]),
    .mac_in_valid  (mac_in_valid[2]),
    .mac_in_flags  (mac_in_flags[2]),
    .mac_out_data  (mac_out_data[2]),
    .mac_out_valid (mac_out_valid[2]),
    .mac_out_flags (mac_out_flags[2]),
    .mac_out_ready (mac_out_ready[2]),
    .evt_in        ({doorbell_event[2], compare_event, line_rising}),
    .shm_req_valid (shm_req_valid[2]),
    .shm_req_write (shm_req_write[2]),
    .shm_req_addr  (shm_req_addr[38:26]),
    .shm_req_wdata (shm_req_wdata[95:64]),
    .shm_req_strb  (shm_req_strb[11:8]),
    .shm_req_ctx   (shm_req_ctx[5:4]),
    .shm_grant     (shm_grant[2]),
    .shm_rsp_valid (shm_rsp_valid[2]),
    .shm_rsp_data  (shm_rsp_data),
    .host_req      (ram_req[2]),
    .host_write    (ram_write),
    .host_addr     (ram_addr),
    .host_wdata    (ram_wdata),
    .host_strb     (ram_strb),
    .host_rvalid   (ram_rvalid[2]),
    .host_rdata    (ram_rdata[95:64]),
    .host_run      (run[2]),
    .host_halted   (halted[2])
  );

  packet_core u_core3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .mac_in_data   (mac_in_data[3]),
    .mac_in_valid  (mac_in_valid[3]),
    .mac_in_flags  (mac_in_flags[3]),
    .mac_out_data  (mac_out_data[3]),
    .mac_out_valid (mac_out_valid[3]),
    .mac_out_flags (mac_out_flags[3]),
    .mac_out_ready (mac_out_ready[3]),
    .evt_in        ({doorbell_event[3], compare_event, line_rising}),
    .shm_req_valid (shm_req_valid[3]),
    .shm_req_write (shm_req_write[3]),
    .shm_req_addr  (shm_req_addr[51:39]),
    .shm_req_wdata (shm_req_wdata[127:96]),
    .shm_req_strb  (shm_req_strb[15:12]),
    .shm_req_ctx   (shm_req_ctx[7:6]),
    .shm_grant     (shm_grant[3]),
    .shm_rsp_valid (shm_rsp_valid[3]),
    .shm_rsp_data  (shm_rsp_data),
    .host_req      (ram_req[3]),
    .host_write    (ram_write),
    .host_addr     (ram_addr),
    .host_wdata    (ram_wdata),
    .host_strb     (ram_strb),
    .host_rvalid   (ram_rvalid[3]),
    .host_rdata    (ram_rdata[127:96]),
    .host_run      (run[3]),
    .host_halted   (halted[3])
  );

  // Top-level chains are stitched by the flow
  assign scan_out[21:16] = 6'd0;

  // Shared memory and register window
  logic        host_slot_valid;
  logic        host_slot_write;
  logic        host_slot_window;
  logic [10:0] host_slot_addr;
  logic [63:0] host_slot_wdata;
  logic [7:0]  host_slot_strb;
  logic        host_slot_grant;
  logic        host_slot_rsp_valid;
  logic [63:0] host_slot_rsp_data;
  logic        window_write;
  logic        window_read;
  logic [4:0]  window_write_source;
  logic [4:0]  window_read_source;
  logic [1:0]  window_write_ctx;
  logic [1:0]  window_read_ctx;
  logic [4:0]  window_write_word;
  logic [4:0]  window_read_word;
  logic [1:0]  window_write_lanes;
  logic [1:0]  window_read_lanes;
  logic [63:0] window_wdata;
  logic [7:0]  window_strb;
  logic [63:0] window_rdata;

  shm_crossbar u_crossbar (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .core_req_valid      (shm_req_valid),
    .core_req_write      (shm_req_write),
    .core_req_addr       (shm_req_addr),
    .core_req_wdata      (shm_req_wdata),
    .core_req_strb       (shm_req_strb),
    .core_req_ctx        (shm_req_ctx),
    .core_grant          (shm_grant),
    .core_rsp_valid      (shm_rsp_valid),
    .core_rsp_data       (shm_rsp_data),
    .host_req_valid      (host_slot_valid),
    .host_req_write      (host_slot_write),
    .host_req_window     (host_slot_window),
    .host_req_addr       (host_slot_addr),
    .host_req_wdata      (host_slot_wdata),
    .host_req_strb       (host_slot_strb),
    .host_grant          (host_slot_grant),
    .host_rsp_valid      (host_slot_rsp_valid),
    .host_rsp_data       (host_slot_rsp_data),
    .window_write        (window_write),
    .window_read         (window_read),
    .window_write_source (window_write_source),
    .window_read_source  (window_read_source),
    .window_write_ctx    (window_write_ctx),
    .window_read_ctx     (window_read_ctx),
    .window_write_word   (window_write_word),
    .window_read_word    (window_read_word),
    .window_write_lanes  (window_write_lanes),
    .window_read_lanes   (window_read_lanes),
    .window_wdata        (window_wdata),
    .window_strb         (window_strb),
    .window_rdata        (window_rdata)
  );

  logic        link_live;
  logic        stage_write;
  logic [31:0] low_value;
  logic        low_direct;
  logic        timer_load;
  logic [3:0]  compare_load;
  logic [31:0] high_value;
  logic        control_write;
  logic        capture_config_write;
  logic        compare_control_write;
  logic [8:0]  pair_select;
  logic        shadow_latch;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] shadow_value;
  logic        timer_control;
  logic [31:0] capture_config;
  logic [3:0]  compare_control;
  logic [15:0] line_level;
  logic [3:0]  doorbell_request_seen;
  logic [3:0]  doorbell_acknowledge;

  reg_window u_window (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .link_live             (link_live),
    .write                 (window_write),
    .write_source          (window_write_source),
    .write_word            (window_write_word),
    .write_lanes           (window_write_lanes),
    .wdata                 (window_wdata),
    .strb                  (window_strb),
    .read                  (window_read),
    .read_source           (window_read_source),
    .read_word             (window_read_word),
    .read_lanes            (window_read_lanes),
    .rdata                 (window_rdata),
    .stage_write           (stage_write),
    .low_value             (low_value),
    .low_direct            (low_direct),
    .timer_load            (timer_load),
    .compare_load          (compare_load),
    .high_value            (high_value),
    .control_write         (control_write),
    .capture_config_write  (capture_config_write),
    .compare_control_write (compare_control_write),
    .pair_select           (pair_select),
    .shadow_latch          (shadow_latch),
    .pair_low              (pair_low),
    .pair_high             (pair_high),
    .shadow_value          (shadow_value),
    .timer_control         (timer_control),
    .capture_config        (capture_config),
    .compare_control       (compare_control),
    .doorbell_request      (doorbell_request_seen),
    .doorbell_acknowledge  (doorbell_acknowledge),
    .doorbell_event        (doorbell_event),
    .host_alive            (host_alive),
    .event_level           (line_level)
  );

  // Timer and wire events
  cycle_timer u_timer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .line_edge             (line_rising),
    .write_source          (window_write_source),
    .write_ctx             (window_write_ctx),
    .stage_write           (stage_write),
    .low_value             (low_value),
    .low_direct            (low_direct),
    .timer_load            (timer_load),
    .compare_load          (compare_load),
    .high_value            (high_value),
    .control_write         (control_write),
    .capture_config_write  (capture_config_write),
    .compare_control_write (compare_control_write),
    .pair_select           (pair_select),
    .read_source           (window_read_source),
    .read_ctx              (window_read_ctx),
    .shadow_latch          (shadow_latch),
    .pair_low              (pair_low),
    .pair_high             (pair_high),
    .shadow_value          (shadow_value),
    .timer_control         (timer_control),
    .capture_config        (capture_config),
    .compare_control       (compare_control),
    .compare_event         (compare_event)
  );

  assign evt_out = compare_event;

  event_router u_events (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .evt_in (evt_in),
    .level  (line_level),
    .rising (line_rising)
  );

  // AXI slave and bridge
  logic        link_up;
  logic        aw_push;
  logic [29:0] aw_word;
  logic        ar_push;
  logic [29:0] ar_word;
  logic        w_push;
  logic [71:0] w_word;
  logic        w_full;
  logic        r_valid;
  logic [65:0] r_word;
  logic        r_pop;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        b_pop;

  axi_slave u_axi_slave (
    .clk         (host_clk),
    .rst_n       (host_reset_n),
    .link_up     (link_up),
    .accept      (core_accept),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .aw_push     (aw_push),
    .aw_word     (aw_word),
    .ar_push     (ar_push),
    .ar_word     (ar_word),
    .w_push      (w_push),
    .w_word      (w_word),
    .w_full      (w_full),
    .r_valid     (r_valid),
    .r_word      (r_word),
    .r_pop       (r_pop),
    .b_valid     (b_valid),
    .b_resp      (b_resp),
    .b_pop       (b_pop)
  );

  axi_bridge u_bridge (
    .scan_en        (scan_en),
    .host_clk       (host_clk),
    .host_rst_n     (host_reset_n),
    .core_alive     (core_alive),
    .link_up        (link_up),
    .aw_push        (aw_push),
    .aw_word        (aw_word),
    .ar_push        (ar_push),
    .ar_word        (ar_word),
    .w_push         (w_push),
    .w_word         (w_word),
    .w_full         (w_full),
    .r_valid        (r_valid),
    .r_word         (r_word),
    .r_pop          (r_pop),
    .b_valid        (b_valid),
    .b_resp         (b_resp),
    .b_pop          (b_pop),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_live      (link_live),
    .slot_valid     (host_slot_valid),
    .slot_write     (host_slot_write),
    .slot_window    (host_slot_window),
    .slot_addr      (host_slot_addr),
    .slot_wdata     (host_slot_wdata),
    .slot_strb      (host_slot_strb),
    .slot_grant     (host_slot_grant),
    .slot_rsp_valid (host_slot_rsp_valid),
    .slot_rsp_data  (host_slot_rsp_data),
    .ram_req        (ram_req),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_strb       (ram_strb),
    .ram_rvalid     (ram_rvalid),
    .ram_rdata      (ram_rdata),
    .ram_halted     (halted),
    .ram_run        (run)
  );

  // Register port, doorbells and run control
  logic [3:0] doorbell_request;
  logic [3:0] doorbell_acknowledge_seen;
  logic       run_request;
  logic [3:0] run_value;
  logic       run_request_seen;
  logic       run_acknowledge;
  logic       run_acknowledge_seen;
  logic [3:0] run_state_seen;
  logic [3:0] halted_seen;

  reg_port u_reg_port (
    .clk                  (host_clk),
    .rst_n                (host_reset_n),
    .core_alive           (core_alive),
    .core_accept          (core_accept),
    .link_up              (link_up),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_irq              (reg_irq),
    .doorbell_request     (doorbell_request),
    .doorbell_acknowledge (doorbell_acknowledge_seen),
    .run_request          (run_request),
    .run_value            (run_value),
    .run_acknowledge      (run_acknowledge_seen),
    .run_state            (run_state_seen),
    .halted               (halted_seen)
  );

  // Each doorbell bit crosses on its own
  for (genvar n = 0; n < 4; n++) begin : g_doorbell
    sync_cell u_request_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (doorbell_request[n]),
      .q     (doorbell_request_seen[n])
    );

    // One stage more than core_alive's, so an acknowledge that a core reset
    // clears never reaches DB_ACK, DB_PENDING or IRQ_STATUS before the reset
    // itself is seen there
    sync_cell #(.STAGES(3)) u_acknowledge_sync (
      .clk   (host_clk),
      .rst_n (1'b1),
      .d     (doorbell_acknowledge[n]),
      .q     (doorbell_acknowledge_seen[n])
    );
  end

  sync_cell u_run_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (run_request),
    .q     (run_request_seen)
  );

  run_control u_run_control (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .link_live   (link_live),
    .request     (run_request_seen),
    .value       (run_value),
    .acknowledge (run_acknowledge),
    .run         (run)
  );

  sync_cell u_run_acknowledge_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (run_acknowledge),
    .q     (run_acknowledge_seen)
  );

  sync_cell #(.WIDTH(4)) u_run_state_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (run),
    .q     (run_state_seen)
  );

  sync_cell #(.WIDTH(4)) u_halted_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (halted),
    .q     (halted_seen)
  );

endmodule
