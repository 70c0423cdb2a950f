// Core-side engine of the AXI bridge. We take bursts from the AW and AR FIFOs
// one at a time, walk their beat addresses and decode each beat on its own,
// serving at most one beat per host slot. Shared memory and register window
// beats go through the crossbar, core RAM beats become one or two 32-bit host
// accesses of that core, and any other beat is answered at once.
module host_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_run,

  // Bursts and write data from the host side
  input  logic         aw_valid,
  input  logic [29:0]  aw_word,
  output logic         aw_pop,
  input  logic         ar_valid,
  input  logic [29:0]  ar_word,
  output logic         ar_pop,
  input  logic         w_valid,
  input  logic [71:0]  w_word,
  output logic         w_pop,

  // Responses to the host side
  input  logic [2:0]   r_level,
  output logic         r_push,
  output logic [65:0]  r_word,
  output logic         b_push,
  output logic [1:0]   b_resp,

  // Host slot of the crossbar
  output logic         slot_valid,
  output logic         slot_write,
  output logic         slot_window,
  output logic [10:0]  slot_addr,
  output logic [63:0]  slot_wdata,
  output logic [7:0]   slot_strb,
  input  logic         slot_grant,
  input  logic         slot_rsp_valid,
  input  logic [63:0]  slot_rsp_data,

  // Core RAM access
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

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] FIXED = 2'b00;
  localparam logic [1:0] INCR = 2'b01;
  localparam logic [1:0] WRAP = 2'b10;

  localparam logic [1:0] BEAT_SLOT = 2'd0;
  localparam logic [1:0] BEAT_RAM = 2'd1;
  localparam logic [1:0] BEAT_ERROR = 2'd2;

  localparam int R_DEPTH = 4;

  // Burst on offer
  logic        take_read;
  logic        take_write;
  logic [29:0] offer;

  // Burst in progress
  logic        busy;
  logic        fresh;
  logic        burst_write;
  logic [16:0] addr;
  logic [7:0]  remaining;
  logic [2:0]  size;
  logic [1:0]  kind;
  logic        bad;
  logic [6:0]  wrap_mask;
  logic [1:0]  resp_sum;
  logic        prefer_read;

  // Beat waiting for its slot, and beats in flight
  logic        armed;
  logic [1:0]  beat_kind;
  logic [1:0]  beat_resp;
  logic        beat_last;
  logic        read_pending;
  logic        can_prepare;
  logic        slot_taken;

  // Core RAM access in flight
  // The partition answers every access exactly four cycles after it, so a
  // RAM beat ends when all its answers are in, and needs no timeout.
  logic        ram_busy;
  logic [1:0]  ram_core;
  logic        ram_second;
  logic [1:0]  ram_expect;
  logic [1:0]  ram_got;
  logic [1:0]  ram_lanes;
  logic        ram_start;
  logic        ram_done;

  // A core may start in the cycle after its run bit rises, and its first
  // request register then refuses what the slot sent. We therefore serve a
  // core only while it is halted and its run bit was clear in this cycle and
  // the one before. Its start then waits for our requests.
  logic [3:0]  run_before;
  logic [3:0]  ram_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_before <= '0;
    end else begin
      run_before <= ram_run;
    end
  end

  assign ram_ready = ram_halted & ~ram_run & ~run_before;

  // Burst choice, alternating when both channels wait
  assign take_read = ~busy & ~armed & ~ram_busy & ar_valid & (~aw_valid | prefer_read);
  assign take_write = ~busy & ~armed & ~ram_busy & aw_valid & ~take_read;
  assign ar_pop = take_read;
  assign aw_pop = take_write;
  assign offer = take_read ? ar_word : aw_word;

  // Legality, checked in the cycle after the burst is taken, while the
  // burst registers still hold its first address and its length: size, type,
  // fixed and wrap lengths, wrap alignment, 4 KB pages
  logic [2:0]  size_mask;
  logic        first_aligned;
  logic        wrap_length;
  logic [12:0] last_beat;
  logic        illegal;

  assign size_mask = {size[1:0] == 2'd3, size[1], size[1:0] != 2'd0};
  assign first_aligned = (addr[2:0] & size_mask) == 3'd0;
  assign wrap_length = (remaining == 8'd1) | (remaining == 8'd3) | (remaining == 8'd7) | (remaining == 8'd15);
  assign last_beat = {1'b0, addr[11:3], addr[2:0] & ~size_mask} + ({5'd0, remaining} << size[1:0]);
  assign illegal = size[2]
                 | (kind == 2'b11)
                 | ((kind == FIXED) & (remaining[7:4] != 4'd0))
                 | ((kind == WRAP) & ~(wrap_length & first_aligned))
                 | ((kind == INCR) & last_beat[12]);

  // Beat address and decode
  logic [11:0] aligned_low;
  logic [11:0] next_low;
  logic        target_memory;
  logic        target_window;
  logic        target_ram;
  logic [8:0]  ram_word;

  assign aligned_low = {addr[11:3], addr[2:0] & ~size_mask};
  assign next_low = aligned_low + (12'd1 << size[1:0]);

  assign target_memory = addr[16:14] == 3'b000;
  assign target_window = addr[16:8] == 9'h040;
  assign target_ram = (addr[16:14] == 3'b100) & (addr[11:10] != 2'b11);
  assign ram_word = addr[11] ? {2'b10, addr[9:3]} : {1'b0, addr[10:3]};

  // A write beat needs its data; a read beat needs room in the R FIFO for
  // itself and for a read still in flight.
  assign can_prepare = busy & ~fresh & ~armed & ~ram_busy
                     & (burst_write ? w_valid : ({1'b0, r_level} + {3'd0, read_pending} < 4'(R_DEPTH)));
  assign w_pop = can_prepare & burst_write;
  assign slot_taken = armed & slot_grant;

  // Core RAM beat: lanes to access, and the end
  assign ram_lanes = burst_write ? {|slot_strb[7:4], |slot_strb[3:0]} : 2'b11;
  assign ram_start = slot_taken & (beat_kind == BEAT_RAM) & ram_ready[slot_addr[10:9]] & (ram_lanes != 2'b00);
  assign ram_done = ram_busy & (ram_got == ram_expect);

  // Beat answered at its slot without an access
  logic        slot_answer;
  logic [1:0]  slot_answer_resp;

  always_comb begin
    slot_answer = 1'b0;
    slot_answer_resp = OKAY;
    if (slot_taken) begin
      case (beat_kind)
        BEAT_SLOT: begin
          slot_answer = burst_write;
        end
        BEAT_RAM: begin
          slot_answer = ~ram_start;
          slot_answer_resp = ram_ready[slot_addr[10:9]] ? OKAY : SLVERR;
        end
        default: begin
          slot_answer = 1'b1;
          slot_answer_resp = beat_resp;
        end
      endcase
    end
  end

  // Responses, in beat order
  // Read returns, answered beats and finished RAM beats never meet in one
  // cycle, because each comes from a different host slot.
  logic read_return;

  assign read_return = read_pending & slot_rsp_valid;

  always_comb begin
    r_push = 1'b0;
    r_word = {64'd0, OKAY};
    b_push = 1'b0;
    b_resp = resp_sum;
    if (read_return) begin
      r_push = 1'b1;
      r_word = {slot_rsp_data, OKAY};
    end else if (slot_answer) begin
      r_push = ~burst_write;
      r_word = {64'd0, slot_answer_resp};
      b_push = burst_write & beat_last;
      b_resp = resp_sum | slot_answer_resp;
    end else if (ram_done) begin
      r_push = ~burst_write;
      r_word = {slot_wdata, OKAY};
      b_push = burst_write & beat_last;
    end
  end

  // Burst and beat state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fresh <= 1'b0;
      burst_write <= 1'b0;
      addr <= '0;
      remaining <= '0;
      size <= '0;
      kind <= '0;
      bad <= 1'b0;
      wrap_mask <= '0;
      resp_sum <= OKAY;
      prefer_read <= 1'b0;
      armed <= 1'b0;
      beat_kind <= BEAT_SLOT;
      beat_resp <= OKAY;
      beat_last <= 1'b0;
      read_pending <= 1'b0;
      slot_valid <= 1'b0;
      slot_write <= 1'b0;
      slot_window <= 1'b0;
      slot_addr <= '0;
      slot_wdata <= '0;
      slot_strb <= '0;
    end else if (!link_run) begin
      busy <= 1'b0;
      fresh <= 1'b0;
      armed <= 1'b0;
      read_pending <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      // New burst
      if (take_read || take_write) begin
        busy <= 1'b1;
        fresh <= 1'b1;
        burst_write <= take_write;
        addr <= offer[29:13];
        remaining <= offer[12:5];
        size <= offer[4:2];
        kind <= offer[1:0];
        resp_sum <= OKAY;
        prefer_read <= take_write;
      end
      if (fresh) begin
        fresh <= 1'b0;
        bad <= illegal;
        wrap_mask <= 7'({remaining[3:0], 3'b111} >> (2'd3 - size[1:0]));
      end

      // Prepare the next beat
      if (can_prepare) begin
        armed <= 1'b1;
        beat_last <= remaining == 8'd0;
        if (bad) begin
          beat_kind <= BEAT_ERROR;
          beat_resp <= SLVERR;
        end else if (target_memory || target_window) begin
          beat_kind <= BEAT_SLOT;
          beat_resp <= OKAY;
        end else if (target_ram) begin
          beat_kind <= BEAT_RAM;
          beat_resp <= OKAY;
        end else begin
          beat_kind <= BEAT_ERROR;
          beat_resp <= DECERR;
        end
        slot_valid <= ~bad & (target_memory | target_window);
        slot_write <= burst_write;
        slot_window <= target_window;
        if (target_ram) begin
          slot_addr <= {addr[13:12], ram_word};
        end else if (target_window) begin
          slot_addr <= {6'd0, addr[7:3]};
        end else begin
          slot_addr <= addr[13:3];
        end
        if (burst_write) begin
          slot_wdata <= w_word[71:8];
          slot_strb <= w_word[7:0];
        end

        if (remaining == 8'd0) begin
          busy <= 1'b0;
        end else begin
          remaining <= remaining - 8'd1;
          case (kind)
            INCR: addr[11:0] <= next_low;
            WRAP: addr[6:0] <= (addr[6:0] & ~wrap_mask) | (next_low[6:0] & wrap_mask);
            default: begin
            end
          endcase
        end
      end

      // Slot reached
      if (slot_taken) begin
        armed <= 1'b0;
        slot_valid <= 1'b0;
        if (beat_kind == BEAT_SLOT && !burst_write) begin
          read_pending <= 1'b1;
        end
      end
      if (read_return) begin
        read_pending <= 1'b0;
      end

      // Write responses add up over the burst
      if (slot_answer && burst_write) begin
        resp_sum <= resp_sum | slot_answer_resp;
      end

      // Read data of a core RAM beat, low word first
      if (ram_busy && !burst_write && ram_rvalid[ram_core]) begin
        if (ram_got == 2'd0) begin
          slot_wdata[31:0] <= ram_rdata[32*ram_core +: 32];
        end else begin
          slot_wdata[63:32] <= ram_rdata[32*ram_core +: 32];
        end
      end
    end
  end

  // Core RAM accesses, one lane per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_busy <= 1'b0;
      ram_core <= '0;
      ram_second <= 1'b0;
      ram_expect <= '0;
      ram_got <= '0;
      ram_req <= '0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
      ram_strb <= '0;
    end else if (!link_run) begin
      ram_busy <= 1'b0;
      ram_second <= 1'b0;
      ram_req <= '0;
    end else begin
      ram_req <= '0;
      if (ram_start) begin
        ram_busy <= 1'b1;
        ram_core <= slot_addr[10:9];
        ram_second <= ram_lanes == 2'b11;
        ram_expect <= (ram_lanes == 2'b11) ? 2'd2 : 2'd1;
        ram_got <= '0;
        ram_req[slot_addr[10:9]] <= 1'b1;
        ram_write <= burst_write;
        ram_addr <= {slot_addr[8:0], ~ram_lanes[0]};
        ram_wdata <= ram_lanes[0] ? slot_wdata[31:0] : slot_wdata[63:32];
        ram_strb <= ram_lanes[0] ? slot_strb[3:0] : slot_strb[7:4];
      end else if (ram_busy) begin
        if (ram_second) begin
          ram_second <= 1'b0;
          ram_req[ram_core] <= 1'b1;
          ram_addr <= {ram_addr[9:1], 1'b1};
          ram_wdata <= slot_wdata[63:32];
          ram_strb <= slot_strb[7:4];
        end
        if (ram_rvalid[ram_core]) begin
          ram_got <= ram_got + 2'd1;
        end
        if (ram_done) begin
          ram_busy <= 1'b0;
        end
      end
    end
  end

endmodule
