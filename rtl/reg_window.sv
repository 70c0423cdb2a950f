// Register window behind the shared memory. Writes arrive in c2 and take
// effect at its end, like a bank write. Reads are decoded in c3 into a 64-bit
// read register that the crossbar's c4 mux picks up. The timer registers live
// in cycle_timer, and the doorbell acknowledge bits and the cores' host reset
// flags live here.
module reg_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_live,

  // From the crossbar
  input  logic        write,
  input  logic [4:0]  write_source,
  input  logic [4:0]  write_word,
  input  logic [1:0]  write_lanes,
  input  logic [63:0] wdata,
  input  logic [7:0]  strb,
  input  logic        read,
  input  logic [4:0]  read_source,
  input  logic [4:0]  read_word,
  input  logic [1:0]  read_lanes,
  output logic [63:0] rdata,

  // Timer unit
  output logic        stage_write,
  output logic [31:0] low_value,
  output logic        low_direct,
  output logic        timer_load,
  output logic [3:0]  compare_load,
  output logic [31:0] high_value,
  output logic        control_write,
  output logic        capture_config_write,
  output logic        compare_control_write,
  output logic [8:0]  pair_select,
  output logic        shadow_latch,
  input  logic [31:0] pair_low,
  input  logic [31:0] pair_high,
  input  logic [31:0] shadow_value,
  input  logic        timer_control,
  input  logic [31:0] capture_config,
  input  logic [3:0]  compare_control,

  // Doorbells and event levels
  input  logic [3:0]  doorbell_request,
  output logic [3:0]  doorbell_acknowledge,
  output logic [3:0]  doorbell_event,
  input  logic        host_alive,
  input  logic [15:0] event_level
);

  localparam logic [4:0] WORD_TIMER = 5'd0;
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_COMPARE_CONTROL = 5'd10;
  localparam logic [4:0] WORD_DOORBELL = 5'd11;
  localparam logic [4:0] WORD_SOURCE = 5'd12;

  // Write decode; a lane with any strobe set is written whole
  logic low_lane;
  logic high_lane;
  logic compare_word;

  assign low_lane = write & write_lanes[0] & (|strb[3:0]);
  assign high_lane = write & write_lanes[1] & (|strb[7:4]);
  assign compare_word = (write_word >= 5'd6) & (write_word <= 5'd9);

  assign low_value = wdata[31:0];
  assign high_value = wdata[63:32];
  assign low_direct = low_lane;
  assign stage_write = low_lane & ((write_word == WORD_TIMER) | compare_word);
  assign timer_load = high_lane & (write_word == WORD_TIMER);
  assign control_write = low_lane & (write_word == WORD_CONTROL);
  assign capture_config_write = high_lane & (write_word == WORD_CONTROL);
  assign compare_control_write = low_lane & (write_word == WORD_COMPARE_CONTROL);

  for (genvar i = 0; i < 4; i++) begin : g_compare_load
    assign compare_load[i] = high_lane & (write_word == 5'(6 + i));
  end

  // Host reset flags, one for each core
  // A flag reads set while the host domain's reset is seen here, even through
  // a reset of this domain, and its core's store of 1 clears it afterwards.
  logic [3:0] host_reset_held;
  logic [3:0] host_reset_flag;
  logic [3:0] host_reset_clear;

  assign host_reset_flag = host_reset_held | {4{~host_alive}};
  assign host_reset_clear = {4{high_lane & (write_word == WORD_SOURCE) & wdata[32]}} & write_source[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_reset_held <= '0;
    end else begin
      host_reset_held <= {4{~host_alive}} | (host_reset_held & ~host_reset_clear);
    end
  end

  // Doorbell acknowledge bits, toggled only by their own core
  // We hold them and the pending bits clear while the link between the
  // domains is down, which covers a reset of either side. A core's toggle
  // counts only while its host reset flag is clear.
  logic [3:0] acknowledge;
  logic [3:0] request_seen;
  logic [3:0] pending;
  logic [3:0] pending_last;
  logic [3:0] acknowledge_toggle;

  assign acknowledge_toggle = {4{low_lane & (write_word == WORD_DOORBELL)}} & write_source[3:0] & wdata[3:0] & ~host_reset_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= '0;
      pending_last <= '0;
    end else begin
      if (!link_live) begin
        acknowledge <= '0;
      end else begin
        acknowledge <= acknowledge ^ acknowledge_toggle;
      end
      pending_last <= pending;
    end
  end

  assign request_seen = doorbell_request & {4{link_live}};
  assign doorbell_acknowledge = acknowledge;
  assign pending = (doorbell_request ^ acknowledge) & {4{link_live}};
  assign doorbell_event = pending & ~pending_last;

  // Read decode
  logic       pair_word;
  logic       host_read;
  logic [2:0] source_id;

  for (genvar i = 0; i < 9; i++) begin : g_pair_select
    localparam logic [4:0] WORD = (i == 0) ? 5'd0 : 5'(i + 1);
    assign pair_select[i] = read_word == WORD;
  end

  assign pair_word = |pair_select;
  assign host_read = read_source[4];
  assign shadow_latch = read & ~host_read & (read_lanes == 2'b01) & pair_word;

  always_comb begin
    source_id = 3'd4;
    for (int n = 0; n < 4; n++) begin
      if (read_source[n]) begin
        source_id = 3'(n);
      end
    end
  end

  // The host reads both lanes at once, so we give its high lane the high half
  // that the same read latches. A core's high-lane read returns its shadow.
  logic [31:0] read_low;
  logic [31:0] read_high;

  always_comb begin
    read_low = '0;
    read_high = '0;
    if (pair_word) begin
      read_low = pair_low;
      read_high = host_read ? pair_high : shadow_value;
    end else begin
      case (read_word)
        WORD_CONTROL: begin
          read_low = {31'd0, timer_control};
          read_high = capture_config;
        end
        WORD_COMPARE_CONTROL: begin
          read_low = {28'd0, compare_control};
          read_high = {28'd0, request_seen};
        end
        WORD_DOORBELL: begin
          read_low = {28'd0, acknowledge};
          read_high = {16'd0, event_level};
        end
        WORD_SOURCE: begin
          read_low = {29'd0, source_id};
          read_high = {31'd0, |(host_reset_flag & read_source[3:0])};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rdata <= {read_high, read_low};
    end
  end

endmodule
