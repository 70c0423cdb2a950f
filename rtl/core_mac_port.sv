// MAC broadside registers and their events
//
// A received word that arrives while one is waiting replaces it and sets the overrun bit. A
// TX_DATA store offers a word until the MAC takes it, and a store while a word is offered is
// dropped and sets the TX overrun bit. The handshake uses mac_out_ready as it arrives, because
// the offer must drop at the very edge where the MAC takes the word.
module core_mac_port
  import core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [31:0] mac_in_data,
  input  logic mac_in_valid,
  input  logic [3:0] mac_in_flags,
  output logic [31:0] mac_out_data,
  output logic mac_out_valid,
  output logic [3:0] mac_out_flags,
  input  logic mac_out_ready,

  input  logic io_read,
  input  logic io_write,
  input  logic [2:0] io_index,
  input  logic [31:0] io_write_data,
  output logic [31:0] io_read_data,

  output logic [4:0] events
);

  // Input registers
  logic [31:0] in_data_q;
  logic in_valid_q;
  logic [3:0] in_flags_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= mac_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= mac_in_data;
    in_flags_q <= mac_in_flags;
  end

  // Receive side
  logic [31:0] rx_data;
  logic [3:0] rx_flags;
  logic rx_waiting;
  logic rx_overrun;
  logic read_rx_data;
  logic read_rx_status;

  assign read_rx_data = io_read & (io_index == MAC_RX_DATA);
  assign read_rx_status = io_read & (io_index == MAC_RX_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_waiting <= 1'b0;
      rx_overrun <= 1'b0;
    end else begin
      rx_waiting <= in_valid_q | (rx_waiting & ~read_rx_data);
      rx_overrun <= (in_valid_q & rx_waiting & ~read_rx_data) | (rx_overrun & ~read_rx_status);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      rx_data <= in_data_q;
      rx_flags <= in_flags_q;
    end
  end

  // Transmit side
  logic [3:0] tx_flags;
  logic tx_overrun;
  logic tx_taken;
  logic tx_taken_q;
  logic write_tx_data;
  logic write_tx_flags;
  logic read_tx_status;
  logic offer;

  assign write_tx_data = io_write & (io_index == MAC_TX_DATA);
  assign write_tx_flags = io_write & (io_index == MAC_TX_FLAGS);
  assign read_tx_status = io_read & (io_index == MAC_TX_STATUS);
  assign tx_taken = mac_out_valid & mac_out_ready;
  assign offer = write_tx_data & ~mac_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_out_valid <= 1'b0;
      tx_flags <= 4'b0;
      tx_overrun <= 1'b0;
      tx_taken_q <= 1'b0;
    end else begin
      mac_out_valid <= offer | (mac_out_valid & ~tx_taken);
      if (write_tx_flags) begin
        tx_flags <= io_write_data[3:0];
      end
      tx_overrun <= (write_tx_data & mac_out_valid) | (tx_overrun & ~read_tx_status);
      tx_taken_q <= tx_taken;
    end
  end

  // Reset keeps the chip's MAC outputs known from the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_out_data <= '0;
      mac_out_flags <= 4'b0;
    end else if (offer) begin
      mac_out_data <= io_write_data;
      mac_out_flags <= tx_flags;
    end
  end

  // Register reads
  always_comb begin
    case (io_index)
      MAC_RX_DATA: io_read_data = rx_data;
      MAC_RX_STATUS: io_read_data = {23'b0, rx_overrun, 3'b0, rx_flags, rx_waiting};
      MAC_TX_FLAGS: io_read_data = {28'b0, tx_flags};
      MAC_TX_STATUS: io_read_data = {23'b0, tx_overrun, 7'b0, mac_out_valid};
      default: io_read_data = '0;
    endcase
  end

  // Events
  assign events[EVT_RX_WORD] = in_valid_q;
  assign events[EVT_TX_TAKEN] = tx_taken_q;
  assign events[EVT_FRAME_START] = in_valid_q & in_flags_q[0];
  assign events[EVT_FRAME_END] = in_valid_q & in_flags_q[1];
  assign events[EVT_ERROR] = in_valid_q & in_flags_q[2];

endmodule
