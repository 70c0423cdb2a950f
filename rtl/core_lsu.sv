// Load/store unit: address decode, data RAM, local I/O and the load register
//
// A load or store in X decodes its address into the data RAM, the MAC registers, the shared
// memory or nothing. The data RAM reads during W and its word is aligned straight into the
// load register, which feeds nothing else. Local I/O and unmapped loads take the same path from
// a word sampled in X, and while the core is halted the host port owns the data RAM pins.
module core_lsu
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  decoded_t decoded,
  input  logic x_fire,
  input  logic [BANK_BITS-1:0] x_bank,
  input  logic [15:0] address,
  input  logic [31:0] store_operand,

  output logic access_shared,
  output logic access_local,
  output logic [12:0] shared_address,
  output logic [31:0] store_data,
  output logic [3:0] store_strobe,
  output load_tag_t load_tag,

  output logic io_read,
  output logic io_write,
  output logic [2:0] io_index,
  output logic [31:0] io_write_data,
  input  logic [31:0] io_read_data,

  input  logic host_enable,
  input  logic host_write,
  input  logic [7:0] host_address,
  input  logic [31:0] host_write_data,
  input  logic [31:0] host_write_mask,
  input  logic host_read_capture,

  input  logic [BANK_BITS-1:0] w_bank,
  input  logic [3:0] w_rd,
  output logic w_load_valid,

  output logic lr_valid,
  output logic [BANK_BITS-1:0] lr_bank,
  output logic [3:0] lr_rd,
  output logic [31:0] lr_data
);

  // Address decode
  logic memory_op;
  logic in_data_ram;
  logic in_io;
  logic in_shared;
  logic in_window;

  assign memory_op = decoded.load | decoded.store;
  assign in_data_ram = (address[15:10] == 6'b000100);
  assign in_io = (address[15:5] == 11'h100);
  assign in_shared = (address[15:14] == 2'b01);
  assign in_window = (address[15:8] == 8'h80);
  assign access_shared = memory_op & (in_shared | in_window);
  assign access_local = memory_op & ~(in_shared | in_window);
  assign shared_address = in_window ? {7'b1000000, address[7:2]} : {1'b0, address[13:2]};

  // Store lanes
  always_comb begin
    case (decoded.size)
      SIZE_BYTE: begin
        store_data = {4{store_operand[7:0]}};
        store_strobe = 4'b0001 << address[1:0];
      end
      SIZE_HALF: begin
        store_data = {2{store_operand[15:0]}};
        store_strobe = address[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        store_data = store_operand;
        store_strobe = 4'b1111;
      end
    endcase
  end

  assign load_tag.bank = x_bank;
  assign load_tag.rd = decoded.rd;
  assign load_tag.size = decoded.size;
  assign load_tag.load_unsigned = decoded.load_unsigned;
  assign load_tag.offset = address[1:0];

  // MAC registers take the whole source register whatever the store size
  assign io_read = x_fire & decoded.load & in_io;
  assign io_write = x_fire & decoded.store & in_io;
  assign io_index = address[4:2];
  assign io_write_data = store_operand;

  // Data RAM pins, owned by the host port while halted
  logic core_enable;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_write_mask;
  logic [31:0] ram_read_data;

  assign core_enable = x_fire & memory_op & in_data_ram;

  always_comb begin
    if (host_enable) begin
      ram_write = host_write;
      ram_address = host_address;
      ram_write_data = host_write_data;
      ram_write_mask = host_write_mask;
    end else begin
      ram_write = decoded.store;
      ram_address = address[9:2];
      ram_write_data = store_data;
      ram_write_mask = {{8{store_strobe[3]}}, {8{store_strobe[2]}}, {8{store_strobe[1]}}, {8{store_strobe[0]}}};
    end
  end

  assign ram_enable = core_enable | host_enable;

  sram_256x32 u_data_ram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_address),
    .wdata(ram_write_data),
    .wmask(ram_write_mask),
    .rdata(ram_read_data)
  );

  // W stage of local loads and host reads
  logic w_load_next;
  logic w_from_ram;
  logic [1:0] w_size;
  logic w_unsigned;
  logic [1:0] w_offset;
  logic [31:0] w_local_data;

  assign w_load_next = x_fire & decoded.load & access_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_load_valid <= 1'b0;
      lr_valid <= 1'b0;
    end else begin
      w_load_valid <= w_load_next;
      lr_valid <= w_load_valid;
    end
  end

  // Host reads take the whole word
  always_ff @(posedge clk) begin
    w_from_ram <= host_enable | in_data_ram;
    w_size <= host_enable ? SIZE_WORD : decoded.size;
    w_unsigned <= decoded.load_unsigned;
    w_offset <= address[1:0];
    w_local_data <= in_io ? io_read_data : '0;
  end

  // Load register
  logic [31:0] load_word;
  logic [31:0] aligned;
  logic load_clk;

  assign load_word = w_from_ram ? ram_read_data : w_local_data;

  core_load_align u_align (
    .word(load_word),
    .size(w_size),
    .load_unsigned(w_unsigned),
    .offset(w_offset),
    .value(aligned)
  );

  clock_gate u_load_gate (
    .clk(clk),
    .enable(w_load_valid | host_read_capture),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    lr_data <= aligned;
  end

  always_ff @(posedge clk) begin
    lr_bank <= w_bank;
    lr_rd <= w_rd;
  end

endmodule
