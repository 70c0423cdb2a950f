// Event unit: pending events, context PCs and masks, and the choice of the running context
//
// A context above 0 is ready while it is active (running or preempted) or while its mask meets
// the pending register, and context 0 is always ready. The highest ready context takes fetch at
// an instruction boundary without a flush, and the old context's word already in F still runs
// as a trailing instruction that saves its next PC. A context woken from waiting moves its
// common pending bits into its cause. With one context, context 1 has only a PC and a mask and
// shares bank 0, which makes the same mechanism an interrupt.
module core_event_unit
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,

  input  logic [20:0] evt_in,
  input  logic [4:0] mac_events,

  input  logic fetch_on,
  input  logic step,
  input  logic x_valid,
  input  logic x_fire,
  input  logic x_trailing,
  input  logic [CTX_BITS-1:0] x_ctx,
  input  logic [CTX_BITS-1:0] fetch_ctx,
  input  logic x_wait,
  input  logic x_taken,
  input  logic [31:0] x_pc,
  input  logic [31:0] x_link,
  input  logic [31:0] x_target,

  input  logic write_sel,
  input  logic write_pc,
  input  logic write_mask,
  input  logic write_pending,
  input  logic [31:0] write_value,

  output logic [CTX_BITS-1:0] ctx_sel,
  output logic [31:0] selected_pc,
  output logic [31:0] selected_mask,
  output logic [31:0] pending,
  output logic [31:0] saved_pc,
  output logic [31:0] cause,

  output logic context_select,
  output logic [CTX_BITS-1:0] context_next,
  output logic [31:0] context_pc
);

  function automatic logic [CTX_BITS-1:0] highest(input logic [NUM_PCS-1:0] set);
    highest = '0;
    for (int k = 1; k < NUM_PCS; k++) begin
      if (set[k]) begin
        highest = k[CTX_BITS-1:0];
      end
    end
  endfunction

  // Event inputs, registered at the partition edge
  logic [20:0] evt_q;
  logic [31:0] new_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_q <= '0;
    end else begin
      evt_q <= evt_in;
    end
  end

  assign new_events = {3'b000, evt_q[20], evt_q[19:16], evt_q[15:0], 3'b000, mac_events};

  // Context state
  // Views padded to a power of two, so that a context number never reads past
  // the end of an array, which simulation and synthesis would fill differently.
  localparam int SLOTS = 1 << CTX_BITS;
  logic [31:0] pc_q [SLOTS];
  logic [31:0] mask_q [SLOTS];
  logic [31:0] cause_q [SLOTS];
  logic [NUM_PCS-1:0] active_q;
  logic [NUM_PCS-1:0] wakeable_q;
  logic [31:0] pending_q;

  // Ready set and the next context
  logic [NUM_PCS-1:0] ready;
  logic [NUM_PCS-1:0] wait_ready;
  logic [CTX_BITS-1:0] switch_ctx;
  logic [CTX_BITS-1:0] wait_ctx;
  logic wait_now;
  logic switch_now;

  always_comb begin
    ready = active_q | wakeable_q;
    ready[0] = 1'b1;
    wait_ready = ready;
    for (int k = 1; k < NUM_PCS; k++) begin
      if (x_ctx == k[CTX_BITS-1:0]) begin
        wait_ready[k] = wakeable_q[k];
      end
    end
  end

  assign switch_ctx = highest(ready);
  assign wait_ctx = highest(wait_ready);
  assign wait_now = x_valid & x_wait & ~x_trailing;
  assign switch_now = fetch_on & (switch_ctx != fetch_ctx) & ~x_trailing;
  assign context_select = wait_now | switch_now;
  assign context_next = wait_now ? wait_ctx : switch_ctx;
  assign context_pc = (wait_now && wait_ctx == x_ctx) ? x_link : pc_q[context_next];

  // Next state
  logic take;
  logic trailing_retire;
  logic [NUM_PCS-1:0] waking;
  logic [NUM_PCS-1:0] leaving;
  logic [31:0] taken_bits;
  logic [31:0] cleared_bits;
  logic [31:0] pending_next;
  logic [31:0] mask_next [NUM_PCS];
  logic [NUM_PCS-1:0] active_next;
  logic [NUM_PCS-1:0] wakeable_next;

  assign take = step & context_select;
  assign trailing_retire = x_fire & x_trailing;
  assign cleared_bits = write_pending ? write_value : '0;

  always_comb begin
    waking = '0;
    leaving = '0;
    taken_bits = '0;
    for (int k = 1; k < NUM_PCS; k++) begin
      waking[k] = take & (context_next == k[CTX_BITS-1:0]) & (~active_q[k] | (wait_now & (x_ctx == k[CTX_BITS-1:0])));
      leaving[k] = (take & wait_now & (x_ctx == k[CTX_BITS-1:0]) & (context_next != k[CTX_BITS-1:0])) | (trailing_retire & x_wait & (x_ctx == k[CTX_BITS-1:0]));
      if (waking[k]) begin
        taken_bits = taken_bits | (mask_q[k] & pending_q);
      end
    end
  end

  // A new event wins over a clear in the same cycle
  assign pending_next = start ? '0 : ((pending_q & ~taken_bits & ~cleared_bits) | new_events);

  always_comb begin
    mask_next[0] = '0;
    active_next = '0;
    wakeable_next = '0;
    for (int k = 1; k < NUM_PCS; k++) begin
      if (start) begin
        mask_next[k] = '0;
      end else if (write_mask && ctx_sel == k[CTX_BITS-1:0]) begin
        mask_next[k] = write_value;
      end else begin
        mask_next[k] = mask_q[k];
      end
      active_next[k] = ~start & (waking[k] | (active_q[k] & ~leaving[k]));
      wakeable_next[k] = |(mask_next[k] & pending_next);
    end
  end

  logic [EVENT_COUNT-1:0] pending_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_reg <= '0;
      active_q <= '0;
      wakeable_q <= '0;
      ctx_sel <= '0;
    end else begin
      pending_reg <= pack_events(pending_next);
      active_q <= active_next;
      wakeable_q <= wakeable_next;
      if (start) begin
        ctx_sel <= '0;
      end else if (write_sel && write_value < NUM_PCS) begin
        ctx_sel <= write_value[CTX_BITS-1:0];
      end
    end
  end

  // Masks and causes
  assign mask_q[0] = '0;
  assign cause_q[0] = '0;

  for (genvar k = 1; k < NUM_PCS; k++) begin : g_context
    logic [EVENT_COUNT-1:0] mask_reg;
    logic [EVENT_COUNT-1:0] cause_reg;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_reg <= '0;
        cause_reg <= '0;
      end else begin
        if (start) begin
          mask_reg <= '0;
        end else if (write_mask && ctx_sel == k[CTX_BITS-1:0]) begin
          mask_reg <= pack_events(write_value);
        end
        if (start) begin
          cause_reg <= '0;
        end else if (waking[k]) begin
          cause_reg <= pack_events(mask_q[k] & pending_q);
        end
      end
    end

    assign mask_q[k] = unpack_events(mask_reg);
    assign cause_q[k] = unpack_events(cause_reg);
  end

  // Context PCs
  logic switch_kill;

  assign switch_kill = take & ~wait_now & x_valid & x_taken;

  for (genvar k = 0; k < NUM_PCS; k++) begin : g_pc
    logic [31:0] pc_reg;
    logic own_x;

    assign own_x = (x_ctx == k[CTX_BITS-1:0]);

    always_ff @(posedge clk) begin
      if (start) begin
        pc_reg <= '0;
      end else if (trailing_retire && own_x) begin
        pc_reg <= x_taken ? x_target : x_link;
      end else if (take && wait_now && own_x) begin
        pc_reg <= x_link;
      end else if (switch_kill && fetch_ctx == k[CTX_BITS-1:0]) begin
        pc_reg <= x_target;
      end else if (write_pc && ctx_sel == k[CTX_BITS-1:0] && !own_x) begin
        pc_reg <= write_value;
      end
    end

    assign pc_q[k] = pc_reg;
  end

  // Unused slots
  for (genvar k = NUM_PCS; k < SLOTS; k++) begin : g_unused
    assign pc_q[k] = '0;
    assign mask_q[k] = '0;
    assign cause_q[k] = '0;
  end

  // CSR views
  assign pending_q = unpack_events(pending_reg);
  assign pending = pending_q;
  assign cause = cause_q[x_ctx];
  assign selected_mask = mask_q[ctx_sel];
  assign selected_pc = (ctx_sel == x_ctx) ? x_pc : pc_q[ctx_sel];
  assign saved_pc = (NUM_CONTEXTS == 1) ? pc_q[0] : '0;

endmodule
