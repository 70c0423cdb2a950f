// Packet core partition: a three-stage RV32E pipeline with hardware contexts
//
// F reads the instruction RAM into the instruction register, X decodes, reads the running
// context's bank, bypasses, executes and resolves branches, and W writes results back while
// data RAM loads are aligned into the load register. Loads reach the register file through a
// second write port, which shared-memory returns share. Inputs are registered and outputs come
// from registers, except that shm_grant, shm_rsp_ and mac_out_ready act at the edge they arrive
// for, which the top allows by driving them from its own registers.
module packet_core
  import core_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic [31:0] mac_in_data,
  input  logic mac_in_valid,
  input  logic [3:0] mac_in_flags,
  output logic [31:0] mac_out_data,
  output logic mac_out_valid,
  output logic [3:0] mac_out_flags,
  input  logic mac_out_ready,

  input  logic [20:0] evt_in,

  output logic shm_req_valid,
  output logic shm_req_write,
  output logic [12:0] shm_req_addr,
  output logic [31:0] shm_req_wdata,
  output logic [3:0] shm_req_strb,
  output logic [1:0] shm_req_ctx,
  input  logic shm_grant,
  input  logic shm_rsp_valid,
  input  logic [31:0] shm_rsp_data,

  input  logic host_req,
  input  logic host_write,
  input  logic [9:0] host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0] host_strb,
  output logic host_rvalid,
  output logic [31:0] host_rdata,
  input  logic host_run,
  output logic host_halted
);

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Run control and host access
  logic start;
  logic fetch_on;
  logic counting;
  logic drained;
  logic host_instruction_enable;
  logic host_data_enable;
  logic host_instruction_capture;
  logic host_data_capture;
  logic host_ram_write;
  logic [8:0] host_ram_address;
  logic [31:0] host_ram_data;
  logic [31:0] host_ram_mask;
  logic [31:0] insn;
  logic [31:0] lr_data;

  core_host_port u_host_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_strb(host_strb),
    .host_rvalid(host_rvalid),
    .host_rdata(host_rdata),
    .host_run(host_run),
    .host_halted(host_halted),
    .drained(drained),
    .instruction_word(insn),
    .load_word(lr_data),
    .start(start),
    .fetch_on(fetch_on),
    .counting(counting),
    .instruction_ram_enable(host_instruction_enable),
    .instruction_capture(host_instruction_capture),
    .data_ram_enable(host_data_enable),
    .data_read_capture(host_data_capture),
    .ram_write(host_ram_write),
    .ram_address(host_ram_address),
    .ram_write_data(host_ram_data),
    .ram_write_mask(host_ram_mask)
  );

  // Fetch
  logic stall;
  logic context_select;
  logic [CTX_BITS-1:0] context_next;
  logic [31:0] context_pc;
  logic kill;
  logic redirect;
  logic taken;
  logic [31:0] target;
  logic [31:0] x_pc;
  logic [CTX_BITS-1:0] x_ctx;
  logic x_valid;
  logic [CTX_BITS-1:0] fetch_ctx;
  logic x_trailing;

  core_fetch u_fetch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .start(start),
    .fetch_on(fetch_on),
    .stall(stall),
    .context_select(context_select),
    .context_next(context_next),
    .context_pc(context_pc),
    .kill(kill),
    .redirect(redirect),
    .target(target),
    .host_enable(host_instruction_enable),
    .host_capture(host_instruction_capture),
    .host_write(host_ram_write),
    .host_address(host_ram_address),
    .host_write_data(host_ram_data),
    .host_write_mask(host_ram_mask),
    .insn(insn),
    .x_pc(x_pc),
    .x_ctx(x_ctx),
    .x_valid(x_valid),
    .fetch_ctx(fetch_ctx),
    .x_trailing(x_trailing)
  );

  // Decode and register read
  decoded_t decoded;
  logic [BANK_BITS-1:0] x_bank;
  logic [31:0] register_data1;
  logic [31:0] register_data2;
  logic w_write;
  logic [BANK_BITS-1:0] w_bank;
  logic [3:0] w_rd;
  logic [31:0] w_data;
  logic port2_valid;
  logic [BANK_BITS-1:0] port2_bank;
  logic [3:0] port2_rd;
  logic [31:0] port2_data;

  core_decode u_decode (
    .insn(insn),
    .decoded(decoded)
  );

  // With one context the interrupt handler shares bank 0
  assign x_bank = (NUM_CONTEXTS == 1) ? '0 : BANK_BITS'(x_ctx);

  core_regfile u_regfile (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_bank(x_bank),
    .read_index1(decoded.rs1),
    .read_index2(decoded.rs2),
    .read_data1(register_data1),
    .read_data2(register_data2),
    .write1_enable(w_write),
    .write1_bank(w_bank),
    .write1_index(w_rd),
    .write1_data(w_data),
    .write2_enable(port2_valid),
    .write2_bank(port2_bank),
    .write2_index(port2_rd),
    .write2_data(port2_data)
  );

  // Execute
  logic x_fire;
  logic [31:0] csr_read_data;
  logic [31:0] operand1;
  logic [31:0] operand2;
  logic [31:0] address_sum;
  logic [31:0] link;

  assign x_fire = x_valid & ~stall;

  core_execute u_execute (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .decoded(decoded),
    .x_fire(x_fire),
    .x_bank(x_bank),
    .x_pc(x_pc),
    .register_data1(register_data1),
    .register_data2(register_data2),
    .port2_valid(port2_valid),
    .port2_bank(port2_bank),
    .port2_rd(port2_rd),
    .port2_data(port2_data),
    .csr_read_data(csr_read_data),
    .operand1(operand1),
    .operand2(operand2),
    .address_sum(address_sum),
    .link(link),
    .taken(taken),
    .target(target),
    .w_write(w_write),
    .w_bank(w_bank),
    .w_rd(w_rd),
    .w_data(w_data)
  );

  assign redirect = x_valid & taken & ~x_trailing;
  assign kill = redirect | (x_valid & decoded.ctx_wait & ~x_trailing);

  // Loads and stores
  logic access_shared;
  logic access_local;
  logic [12:0] shared_address;
  logic [31:0] store_data;
  logic [3:0] store_strobe;
  load_tag_t load_tag;
  logic io_read;
  logic io_write;
  logic [2:0] io_index;
  logic [31:0] io_write_data;
  logic [31:0] io_read_data;
  logic w_load_valid;
  logic lr_valid;
  logic [BANK_BITS-1:0] lr_bank;
  logic [3:0] lr_rd;

  core_lsu u_lsu (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .decoded(decoded),
    .x_fire(x_fire),
    .x_bank(x_bank),
    .address(address_sum[15:0]),
    .store_operand(operand2),
    .access_shared(access_shared),
    .access_local(access_local),
    .shared_address(shared_address),
    .store_data(store_data),
    .store_strobe(store_strobe),
    .load_tag(load_tag),
    .io_read(io_read),
    .io_write(io_write),
    .io_index(io_index),
    .io_write_data(io_write_data),
    .io_read_data(io_read_data),
    .host_enable(host_data_enable),
    .host_write(host_ram_write),
    .host_address(host_ram_address[7:0]),
    .host_write_data(host_ram_data),
    .host_write_mask(host_ram_mask),
    .host_read_capture(host_data_capture),
    .w_bank(w_bank),
    .w_rd(w_rd),
    .w_load_valid(w_load_valid),
    .lr_valid(lr_valid),
    .lr_bank(lr_bank),
    .lr_rd(lr_rd),
    .lr_data(lr_data)
  );

  // Shared-memory port
  logic queue_blocked;
  logic [REGISTER_SLOTS-1:0] pending;
  logic return_due;
  logic queue_idle;
  logic return_valid;
  logic [BANK_BITS-1:0] return_bank;
  logic [3:0] return_rd;
  logic [31:0] return_data;
  logic [CTX_BITS-1:0] request_context;

  // The port is two bits wide for every NUM_CONTEXTS
  assign shm_req_ctx = 2'(request_context);

  core_shm_queue u_shm_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(x_fire & access_shared),
    .push_write(decoded.store),
    .push_address(shared_address),
    .push_data(store_data),
    .push_strobe(store_strobe),
    .push_tag(load_tag),
    .push_context(x_ctx),
    .blocked(queue_blocked),
    .shm_req_valid(shm_req_valid),
    .shm_req_write(shm_req_write),
    .shm_req_addr(shm_req_addr),
    .shm_req_wdata(shm_req_wdata),
    .shm_req_strb(shm_req_strb),
    .shm_req_ctx(request_context),
    .shm_grant(shm_grant),
    .shm_rsp_valid(shm_rsp_valid),
    .shm_rsp_data(shm_rsp_data),
    .pending(pending),
    .return_due(return_due),
    .idle(queue_idle),
    .return_valid(return_valid),
    .return_bank(return_bank),
    .return_rd(return_rd),
    .return_data(return_data)
  );

  // Write port 2: the return register and the load register are never valid together
  assign port2_bank = return_valid ? return_bank : lr_bank;
  assign port2_rd = return_valid ? return_rd : lr_rd;
  assign port2_data = return_valid ? return_data : lr_data;
  assign port2_valid = (return_valid | lr_valid) & (port2_rd != 4'd0);

  // Stalls
  core_hazard u_hazard (
    .x_valid(x_valid),
    .x_bank(x_bank),
    .decoded(decoded),
    .pending(pending),
    .w_load_valid(w_load_valid),
    .w_load_bank(w_bank),
    .w_load_rd(w_rd),
    .access_shared(access_shared),
    .access_local(access_local),
    .queue_blocked(queue_blocked),
    .return_due(return_due),
    .stall(stall)
  );

  assign drained = ~x_valid & ~w_load_valid & queue_idle;

  // Events and contexts
  logic [4:0] mac_events;
  logic write_sel;
  logic write_pc;
  logic write_mask;
  logic write_pending;
  logic [31:0] write_value;
  logic [CTX_BITS-1:0] ctx_sel;
  logic [31:0] selected_pc;
  logic [31:0] selected_mask;
  logic [31:0] evt_pending;
  logic [31:0] saved_pc;
  logic [31:0] cause;

  core_event_unit u_event_unit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(start),
    .evt_in(evt_in),
    .mac_events(mac_events),
    .fetch_on(fetch_on),
    .step(fetch_on & ~stall),
    .x_valid(x_valid),
    .x_fire(x_fire),
    .x_trailing(x_trailing),
    .x_ctx(x_ctx),
    .fetch_ctx(fetch_ctx),
    .x_wait(decoded.ctx_wait),
    .x_taken(taken),
    .x_pc(x_pc),
    .x_link(link),
    .x_target(target),
    .write_sel(write_sel),
    .write_pc(write_pc),
    .write_mask(write_mask),
    .write_pending(write_pending),
    .write_value(write_value),
    .ctx_sel(ctx_sel),
    .selected_pc(selected_pc),
    .selected_mask(selected_mask),
    .pending(evt_pending),
    .saved_pc(saved_pc),
    .cause(cause),
    .context_select(context_select),
    .context_next(context_next),
    .context_pc(context_pc)
  );

  core_csr u_csr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .counting(counting),
    .decoded(decoded),
    .x_fire(x_fire),
    .x_ctx(x_ctx),
    .operand1(operand1),
    .ctx_sel(ctx_sel),
    .selected_pc(selected_pc),
    .selected_mask(selected_mask),
    .pending(evt_pending),
    .saved_pc(saved_pc),
    .cause(cause),
    .read_data(csr_read_data),
    .write_sel(write_sel),
    .write_pc(write_pc),
    .write_mask(write_mask),
    .write_pending(write_pending),
    .write_value(write_value)
  );

  // MAC broadside
  core_mac_port u_mac_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .mac_in_data(mac_in_data),
    .mac_in_valid(mac_in_valid),
    .mac_in_flags(mac_in_flags),
    .mac_out_data(mac_out_data),
    .mac_out_valid(mac_out_valid),
    .mac_out_flags(mac_out_flags),
    .mac_out_ready(mac_out_ready),
    .io_read(io_read),
    .io_write(io_write),
    .io_index(io_index),
    .io_write_data(io_write_data),
    .io_read_data(io_read_data),
    .events(mac_events)
  );

endmodule
