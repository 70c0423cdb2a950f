// Asynchronous FIFO with Gray-coded pointers and a registered output word.
// Each side clears itself while its bridge link flag is down, and the read
// side loads a word only while the far side's link flag is still seen up. We
// put one register behind the far pointer's synchronizer, so a pointer that a
// reset throws away always arrives a cycle after the flag that hides it.
// With WRITE_STATUS clear the read pointer does not cross back, and write_full
// and write_level read 0, for a writer that bounds the occupancy itself.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter bit WRITE_STATUS = 1'b1
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_run,
  input  logic                  write_push,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_run,
  input  logic                  read_far_run,
  input  logic                  read_pop,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,

  input  logic                  scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW = DEPTH_LOG2 + 1;

  // Words of 8 bits and more sit behind clock gates, since they are written
  // and read a few times in a thousand cycles. A narrower word would save
  // less than its gate draws.
  localparam bit GATED = WIDTH >= 8;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Storage, written in the write domain only. It is packed, so that a
  // netlist reader sees registers rather than a memory with one write clock
  // per word.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Pointers
  logic [PW-1:0] read_binary;
  logic [PW-1:0] read_gray;

  // Write side
  logic [PW-1:0] write_binary;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] write_binary_next;

  assign write_binary_next = write_binary + PW'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_run) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  if (GATED) begin : g_gated_storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk         (write_clk),
        .enable      (write_push & (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[i] <= write_data;
      end
    end
  end else begin : g_storage
    always_ff @(posedge write_clk) begin
      if (write_push) begin
        storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
      end
    end
  end

  // Occupancy seen by the writer
  if (WRITE_STATUS) begin : g_write_status
    logic [PW-1:0] read_gray_synced;
    logic [PW-1:0] read_gray_seen;

    sync_cell #(.WIDTH(PW)) u_read_pointer_sync (
      .clk   (write_clk),
      .rst_n (1'b1),
      .d     (read_gray),
      .q     (read_gray_synced)
    );

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        read_gray_seen <= '0;
      end else begin
        read_gray_seen <= read_gray_synced;
      end
    end

    assign write_full = write_gray == {~read_gray_seen[PW-1:PW-2], read_gray_seen[PW-3:0]};
    assign write_level = write_binary - from_gray(read_gray_seen);
  end else begin : g_no_write_status
    assign write_full = 1'b0;
    assign write_level = '0;
  end

  // Read side
  logic [PW-1:0] write_gray_synced;
  logic [PW-1:0] write_gray_seen;
  logic [PW-1:0] read_binary_next;
  logic          empty;
  logic          load;

  assign read_binary_next = read_binary + PW'(1);
  assign empty = read_gray == write_gray_seen;
  assign load = read_run & read_far_run & ~empty & (~read_valid | read_pop);

  sync_cell #(.WIDTH(PW)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (!read_run) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
      read_valid <= 1'b1;
    end else if (read_pop) begin
      read_valid <= 1'b0;
    end
  end

  // Output word, taken under a load that a synchronized pointer qualifies
  if (GATED) begin : g_gated_output
    logic output_clk;

    clock_gate u_gate (
      .clk         (read_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
    end
  end else begin : g_output
    always_ff @(posedge read_clk) begin
      if (load) begin
        read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
      end
    end
  end

endmodule
