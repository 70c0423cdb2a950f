// Shared-memory request queue, outstanding-load tracking and return register
//
// Requests wait in a two-entry queue whose head drives the shm_req_ pins and leaves at the end
// of a cycle with shm_grant high. Each request carries the number of the context that issued
// it, which the top uses to keep each context's timer shadow and staging registers apart. A load marks its destination pending in its own bank when it
// enters the queue, and its tag moves to the in-flight slot when granted. One in-flight slot
// is enough because this core's next grant comes five cycles after the last, one cycle after
// that load's return. The aligned return enters the return register, which feeds the bypass
// and write port 2.
module core_shm_queue
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic push_write,
  input  logic [12:0] push_address,
  input  logic [31:0] push_data,
  input  logic [3:0] push_strobe,
  input  load_tag_t push_tag,
  input  logic [CTX_BITS-1:0] push_context,
  output logic blocked,

  output logic shm_req_valid,
  output logic shm_req_write,
  output logic [12:0] shm_req_addr,
  output logic [31:0] shm_req_wdata,
  output logic [3:0] shm_req_strb,
  output logic [CTX_BITS-1:0] shm_req_ctx,
  input  logic shm_grant,

  input  logic shm_rsp_valid,
  input  logic [31:0] shm_rsp_data,

  output logic [REGISTER_SLOTS-1:0] pending,
  output logic return_due,
  output logic idle,

  output logic return_valid,
  output logic [BANK_BITS-1:0] return_bank,
  output logic [3:0] return_rd,
  output logic [31:0] return_data
);

  // Queue entries
  logic head_valid;
  logic tail_valid;
  logic tail_write;
  logic [12:0] tail_address;
  logic [31:0] tail_data;
  logic [3:0] tail_strobe;
  logic [CTX_BITS-1:0] tail_context;
  load_tag_t head_tag;
  load_tag_t tail_tag;

  logic pop;
  logic shift;
  logic push_head;
  logic push_tail;

  assign pop = head_valid & shm_grant;
  assign shift = pop & tail_valid;
  assign push_head = push & (~head_valid | (pop & ~tail_valid));
  assign push_tail = push & head_valid & ~push_head;
  assign blocked = tail_valid & ~shm_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      shm_req_write <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | shift | push_head;
      tail_valid <= (tail_valid & ~pop) | push_tail;
      if (shift) begin
        shm_req_write <= tail_write;
      end else if (push_head) begin
        shm_req_write <= push_write;
      end
    end
  end

  assign shm_req_valid = head_valid;

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(shift | push_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(push_tail),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (shift) begin
      shm_req_addr <= tail_address;
      shm_req_wdata <= tail_data;
      shm_req_strb <= tail_strobe;
      shm_req_ctx <= tail_context;
      head_tag <= tail_tag;
    end else begin
      shm_req_addr <= push_address;
      shm_req_wdata <= push_data;
      shm_req_strb <= push_strobe;
      shm_req_ctx <= push_context;
      head_tag <= push_tag;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_write <= push_write;
    tail_address <= push_address;
    tail_data <= push_data;
    tail_strobe <= push_strobe;
    tail_context <= push_context;
    tail_tag <= push_tag;
  end

  // In-flight load, returned four cycles after its grant
  logic pop_load;
  logic flight_valid;
  logic [1:0] flight_age;
  load_tag_t flight_tag;

  assign pop_load = pop & ~shm_req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_age <= 2'd0;
    end else begin
      flight_valid <= pop_load | (flight_valid & ~shm_rsp_valid);
      if (pop_load) begin
        flight_age <= 2'd1;
      end else if (flight_valid) begin
        flight_age <= flight_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_load) begin
      flight_tag <= head_tag;
    end
  end

  assign return_due = flight_valid & (flight_age == 2'd3);
  assign idle = ~head_valid & ~flight_valid;

  // Pending registers, set when a load enters the queue and cleared when it returns
  logic set_pending;
  logic [BANK_BITS+3:0] set_slot;
  logic [BANK_BITS+3:0] clear_slot;
  logic [REGISTER_SLOTS-1:0] pending_q;

  assign set_pending = push & ~push_write & (push_tag.rd != 4'd0);
  assign set_slot = {push_tag.bank, push_tag.rd};
  assign clear_slot = {flight_tag.bank, flight_tag.rd};

  for (genvar slot = 0; slot < REGISTER_SLOTS; slot++) begin : g_pending
    if ((slot % 16) != 0 && (slot / 16) < NUM_BANKS) begin : g_live
      logic bit_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bit_q <= 1'b0;
        end else if (set_pending && set_slot == slot[BANK_BITS+3:0]) begin
          bit_q <= 1'b1;
        end else if (shm_rsp_valid && clear_slot == slot[BANK_BITS+3:0]) begin
          bit_q <= 1'b0;
        end
      end

      assign pending_q[slot] = bit_q;
    end else begin : g_zero
      assign pending_q[slot] = 1'b0;
    end
  end

  assign pending = pending_q;

  // Return register
  logic [31:0] aligned;
  logic return_clk;

  core_load_align u_align (
    .word(shm_rsp_data),
    .size(flight_tag.size),
    .load_unsigned(flight_tag.load_unsigned),
    .offset(flight_tag.offset),
    .value(aligned)
  );

  clock_gate u_return_gate (
    .clk(clk),
    .enable(shm_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= shm_rsp_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    return_bank <= flight_tag.bank;
    return_rd <= flight_tag.rd;
    return_data <= aligned;
  end

endmodule
