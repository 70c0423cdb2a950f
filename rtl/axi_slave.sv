// Host-domain AXI4 front end. Accepted bursts are queued with their ID and
// length, so the slave counts every beat itself: W beats are taken only for
// accepted bursts, and R and B responses go out in acceptance order. When the
// bridge link drops (the core domain is in reset), every queued burst is
// marked cut and finished here: SLVERR read beats through RLAST, remaining W
// beats taken and discarded, then one SLVERR B response. New addresses also
// wait on accept, which falls ahead of a core reset.
module axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         accept,

  // AXI4 write address, data and response
  input  logic [3:0]   axi_awid,
  input  logic [16:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [63:0]  axi_wdata,
  input  logic [7:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  // AXI4 read address and data
  input  logic [3:0]   axi_arid,
  input  logic [16:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [63:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // Bridge FIFOs
  output logic         aw_push,
  output logic [29:0]  aw_word,
  output logic         ar_push,
  output logic [29:0]  ar_word,
  output logic         w_push,
  output logic [71:0]  w_word,
  input  logic         w_full,
  input  logic         r_valid,
  input  logic [65:0]  r_word,
  output logic         r_pop,
  input  logic         b_valid,
  input  logic [1:0]   b_resp,
  output logic         b_pop
);

  localparam logic [1:0] SLVERR = 2'b10;
  localparam int QUEUE = 4;

  // Write bursts: tail takes AW, data takes W beats, head gives B
  logic [3:0] write_id  [QUEUE];
  logic [7:0] write_len [QUEUE];
  logic [3:0] write_cut;
  logic [2:0] write_tail;
  logic [2:0] write_data;
  logic [2:0] write_head;
  logic [7:0] write_beat;
  logic       write_queue_full;
  logic       write_data_open;
  logic       write_data_cut;
  logic       write_data_last;
  logic       aw_take;
  logic       w_take;

  assign write_queue_full = (write_tail - write_head) == 3'(QUEUE);
  assign write_data_open = write_data != write_tail;
  assign write_data_cut = write_cut[write_data[1:0]];
  assign write_data_last = write_beat == write_len[write_data[1:0]];

  assign axi_awready = link_up & accept & ~write_queue_full;
  assign aw_take = axi_awvalid & axi_awready;
  assign aw_push = aw_take;
  assign aw_word = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst};

  assign axi_wready = write_data_open & (write_data_cut | ~w_full);
  assign w_take = axi_wvalid & axi_wready;
  assign w_push = w_take & ~write_data_cut;
  assign w_word = {axi_wdata, axi_wstrb};

  // B output register; once offered, a response holds until taken
  logic head_done;
  logic head_cut;
  logic b_load;

  assign head_done = write_head != write_data;
  assign head_cut = write_cut[write_head[1:0]];
  assign b_load = head_done & (head_cut | b_valid) & (~axi_bvalid | axi_bready);
  assign b_pop = b_load & ~head_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= '0;
      write_data <= '0;
      write_head <= '0;
      write_beat <= '0;
      write_cut <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        write_id[i] <= '0;
        write_len[i] <= '0;
      end
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= '0;
    end else begin
      if (aw_take) begin
        write_id[write_tail[1:0]] <= axi_awid;
        write_len[write_tail[1:0]] <= axi_awlen;
        write_tail <= write_tail + 3'd1;
      end
      if (!link_up) begin
        write_cut <= '1;
      end else if (aw_take) begin
        write_cut[write_tail[1:0]] <= 1'b0;
      end

      if (w_take) begin
        if (write_data_last) begin
          write_beat <= '0;
          write_data <= write_data + 3'd1;
        end else begin
          write_beat <= write_beat + 8'd1;
        end
      end

      if (b_load) begin
        axi_bvalid <= 1'b1;
        axi_bid <= write_id[write_head[1:0]];
        axi_bresp <= head_cut ? SLVERR : b_resp;
        write_head <= write_head + 3'd1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Read bursts: tail takes AR, head gives R beats
  logic [3:0] read_id  [QUEUE];
  logic [7:0] read_len [QUEUE];
  logic [3:0] read_cut;
  logic [2:0] read_tail;
  logic [2:0] read_head;
  logic [7:0] read_beat;
  logic       read_queue_full;
  logic       read_open;
  logic       read_head_cut;
  logic       read_head_last;
  logic       ar_take;
  logic       r_load;

  assign read_queue_full = (read_tail - read_head) == 3'(QUEUE);
  assign read_open = read_head != read_tail;
  assign read_head_cut = read_cut[read_head[1:0]];
  assign read_head_last = read_beat == read_len[read_head[1:0]];

  assign axi_arready = link_up & accept & ~read_queue_full;
  assign ar_take = axi_arvalid & axi_arready;
  assign ar_push = ar_take;
  assign ar_word = {axi_araddr, axi_arlen, axi_arsize, axi_arburst};

  // R output register
  assign r_load = read_open & (read_head_cut | r_valid) & (~axi_rvalid | axi_rready);
  assign r_pop = r_load & ~read_head_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tail <= '0;
      read_head <= '0;
      read_beat <= '0;
      read_cut <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        read_id[i] <= '0;
        read_len[i] <= '0;
      end
      axi_rvalid <= 1'b0;
      axi_rid <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
      axi_rdata <= '0;
    end else begin
      if (ar_take) begin
        read_id[read_tail[1:0]] <= axi_arid;
        read_len[read_tail[1:0]] <= axi_arlen;
        read_tail <= read_tail + 3'd1;
      end
      if (!link_up) begin
        read_cut <= '1;
      end else if (ar_take) begin
        read_cut[read_tail[1:0]] <= 1'b0;
      end

      if (r_load) begin
        axi_rvalid <= 1'b1;
        axi_rid <= read_id[read_head[1:0]];
        axi_rdata <= read_head_cut ? 64'd0 : r_word[65:2];
        axi_rresp <= read_head_cut ? SLVERR : r_word[1:0];
        axi_rlast <= read_head_last;
        if (read_head_last) begin
          read_beat <= '0;
          read_head <= read_head + 3'd1;
        end else begin
          read_beat <= read_beat + 8'd1;
        end
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
