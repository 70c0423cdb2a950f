// Host access to the instruction and data RAMs, and run control
//
// The core runs while host_run is set. When it falls we stop fetching, let the instruction in X
// complete and the shared-memory queue drain, then raise host_halted, and the next rise
// restarts the core from its reset state. Host accesses are served only while halted, and the
// word read is caught in the instruction register or the load register. host_rvalid follows
// four cycles after host_req, for writes and refused accesses too.
module core_host_port
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic host_req,
  input  logic host_write,
  input  logic [9:0] host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0] host_strb,
  output logic host_rvalid,
  output logic [31:0] host_rdata,
  input  logic host_run,
  output logic host_halted,

  input  logic drained,
  input  logic [31:0] instruction_word,
  input  logic [31:0] load_word,

  output logic start,
  output logic fetch_on,
  output logic counting,

  output logic instruction_ram_enable,
  output logic instruction_capture,
  output logic data_ram_enable,
  output logic data_read_capture,
  output logic ram_write,
  output logic [8:0] ram_address,
  output logic [31:0] ram_write_data,
  output logic [31:0] ram_write_mask
);

  // Run control
  logic run_q;
  logic halted;
  logic draining;
  logic request_q;

  assign start = halted & run_q & ~request_q;
  assign fetch_on = ~halted & ~draining;
  assign counting = ~halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      halted <= 1'b1;
      draining <= 1'b0;
    end else begin
      run_q <= host_run;
      if (start) begin
        halted <= 1'b0;
      end else if (draining && drained) begin
        halted <= 1'b1;
      end
      if (fetch_on && !run_q) begin
        draining <= 1'b1;
      end else if (drained) begin
        draining <= 1'b0;
      end
    end
  end

  assign host_halted = halted;

  // Access registers. The flops that drive RAM pins take no reset, so a reset never moves a pin
  // between clock edges.
  logic write_q;
  logic [9:0] address_q;
  logic [3:0] strobe_q;
  logic take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= host_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= host_write;
    address_q <= host_addr;
    ram_write_data <= host_wdata;
    strobe_q <= host_strb;
  end

  assign take = request_q & halted;
  assign instruction_ram_enable = take & ~address_q[9];
  assign data_ram_enable = take & address_q[9];
  assign ram_write = write_q;
  assign ram_address = address_q[8:0];
  assign ram_write_mask = {{8{strobe_q[3]}}, {8{strobe_q[2]}}, {8{strobe_q[1]}}, {8{strobe_q[0]}}};

  // Answer pipeline
  logic read_now;
  logic stage2_valid;
  logic stage2_instruction;
  logic stage2_data;
  logic stage3_valid;
  logic stage3_instruction;
  logic stage3_data;

  assign read_now = take & ~write_q;
  assign data_read_capture = stage2_data;
  assign instruction_capture = stage2_instruction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_instruction <= 1'b0;
      stage2_data <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_instruction <= 1'b0;
      stage3_data <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      stage2_valid <= request_q;
      stage2_instruction <= read_now & ~address_q[9];
      stage2_data <= read_now & address_q[9];
      stage3_valid <= stage2_valid;
      stage3_instruction <= stage2_instruction;
      stage3_data <= stage2_data;
      host_rvalid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_instruction) begin
      host_rdata <= instruction_word;
    end else if (stage3_data) begin
      host_rdata <= load_word;
    end else begin
      host_rdata <= '0;
    end
  end

endmodule
