// 64-bit cycle timer with four captures and four compares. Each context of
// each core has a staging register for low halves and a shadow for high
// halves, and the host a staging register, so a 64-bit value is always written
// and read whole, even when a context switch falls between its two halves.
module cycle_timer
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] line_edge,

  // Writes, decoded by the register window
  input  logic [4:0]  write_source,
  input  logic [1:0]  write_ctx,
  input  logic        stage_write,
  input  logic [31:0] low_value,
  input  logic        low_direct,
  input  logic        timer_load,
  input  logic [3:0]  compare_load,
  input  logic [31:0] high_value,
  input  logic        control_write,
  input  logic        capture_config_write,
  input  logic        compare_control_write,

  // Reads
  input  logic [8:0]  pair_select,
  input  logic [4:0]  read_source,
  input  logic [1:0]  read_ctx,
  input  logic        shadow_latch,
  output logic [31:0] pair_low,
  output logic [31:0] pair_high,
  output logic [31:0] shadow_value,
  output logic        timer_control,
  output logic [31:0] capture_config,
  output logic [3:0]  compare_control,

  output logic [3:0]  compare_event
);

  // Holding registers: one of each kind for every context of every core,
  // numbered core * NUM_PCS + context. The context number comes with each
  // request; a number beyond NUM_PCS - 1 selects no register.
  localparam int HOLDS = 4 * NUM_PCS;

  logic [HOLDS-1:0] write_hold;
  logic [HOLDS-1:0] read_hold;

  for (genvar n = 0; n < 4; n++) begin : g_hold_select
    for (genvar c = 0; c < NUM_PCS; c++) begin : g_context
      assign write_hold[n * NUM_PCS + c] = write_source[n] & (write_ctx == 2'(c));
      assign read_hold[n * NUM_PCS + c] = read_source[n] & (read_ctx == 2'(c));
    end
  end

  // Low half of a 64-bit write, from this access or the writer's staging register
  logic [31:0] staging [HOLDS];
  logic [31:0] host_staging;
  logic [31:0] staged_low;
  logic [31:0] load_low;

  always_comb begin
    staged_low = {32{write_source[4]}} & host_staging;
    for (int h = 0; h < HOLDS; h++) begin
      staged_low = staged_low | ({32{write_hold[h]}} & staging[h]);
    end
  end

  assign load_low = low_direct ? low_value : staged_low;

  // The holding registers are written a few times in a thousand cycles, so
  // each sits behind a clock gate that opens only for its own write. The
  // gates are also open in reset, so that a clock edge applies the
  // asynchronous reset as well. A simulation that starts with the reset
  // already low sees no reset edge and would otherwise keep its start values.
  logic in_reset;

  assign in_reset = ~rst_n;

  logic host_staging_clk;

  clock_gate u_host_staging_gate (
    .clk         (clk),
    .enable      (stage_write & write_source[4] | in_reset),
    .test_enable (scan_en),
    .gated_clk   (host_staging_clk)
  );

  always_ff @(posedge host_staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_staging <= '0;
    end else begin
      host_staging <= low_value;
    end
  end

  for (genvar h = 0; h < HOLDS; h++) begin : g_staging
    logic staging_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write & write_hold[h] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        staging[h] <= '0;
      end else begin
        staging[h] <= low_value;
      end
    end
  end

  // Counter, in bytes
  // byte_full[k] always equals the AND of byte k of the timer. We keep it as a
  // register computed from the next value, so a byte's carry-in is an AND of
  // flags rather than a 64-bit carry chain, which synthesis built too slow.
  // The top byte carries into nothing, so it has no flag.
  logic [63:0] timer;
  logic [63:0] timer_next;
  logic [6:0]  byte_full;
  logic [7:0]  byte_carry;

  assign byte_carry[0] = timer_control;
  for (genvar k = 1; k < 8; k++) begin : g_byte_carry
    assign byte_carry[k] = byte_carry[k - 1] & byte_full[k - 1];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (timer_load) begin
        timer_next[8*k +: 8] = (k < 4) ? load_low[8*k +: 8] : high_value[8*(k - 4) +: 8];
      end else if (byte_carry[k]) begin
        timer_next[8*k +: 8] = timer[8*k +: 8] + 8'd1;
      end else begin
        timer_next[8*k +: 8] = timer[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      byte_full <= '0;
      timer_control <= 1'b1;
    end else begin
      timer <= timer_next;
      for (int k = 0; k < 7; k++) begin
        byte_full[k] <= &timer_next[8*k +: 8];
      end
      if (control_write) begin
        timer_control <= low_value[0];
      end
    end
  end

  // Captures
  logic [3:0]  capture_enable;
  logic [3:0]  capture_line [4];
  logic [63:0] capture [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
      for (int i = 0; i < 4; i++) begin
        capture_line[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (capture_config_write) begin
          capture_enable[i] <= high_value[8*i + 7];
          capture_line[i] <= high_value[8*i +: 4];
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic capture_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[i] & line_edge[capture_line[i]] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[i] <= '0;
      end else begin
        capture[i] <= timer;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture_config
    assign capture_config[8*i +: 8] = {capture_enable[i], 3'b000, capture_line[i]};
  end

  // Compares
  logic [63:0] compare [4];
  logic [3:0]  match;

  for (genvar i = 0; i < 4; i++) begin : g_compare
    logic compare_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_load[i] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk or negedge rst_n) begin
      if (!rst_n) begin
        compare[i] <= '0;
      end else begin
        compare[i] <= {high_value, load_low};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_control <= '0;
      compare_event <= '0;
    end else begin
      if (compare_control_write) begin
        compare_control <= low_value[3:0];
      end
      compare_event <= match;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_match
    assign match[i] = compare_control[i] & (timer == compare[i]);
  end

  // Read of a 64-bit pair: timer, captures 0 to 3, compares 0 to 3
  logic [63:0] pair [9];

  assign pair[0] = timer;
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[1 + i] = capture[i];
    assign pair[5 + i] = compare[i];
  end

  always_comb begin
    pair_low = '0;
    pair_high = '0;
    for (int p = 0; p < 9; p++) begin
      pair_low = pair_low | ({32{pair_select[p]}} & pair[p][31:0]);
      pair_high = pair_high | ({32{pair_select[p]}} & pair[p][63:32]);
    end
  end

  // Shadows of every context of the four cores; the host reads both halves in one access
  logic [31:0] shadow [HOLDS];

  for (genvar h = 0; h < HOLDS; h++) begin : g_shadow
    logic shadow_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_latch & read_hold[h] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[h] <= '0;
      end else begin
        shadow[h] <= pair_high;
      end
    end
  end

  always_comb begin
    shadow_value = '0;
    for (int h = 0; h < HOLDS; h++) begin
      shadow_value = shadow_value | ({32{read_hold[h]}} & shadow[h]);
    end
  end

endmodule
