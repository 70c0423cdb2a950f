// +cycles=N: core cycles sampled after the release
// +trace=FILE: every sample, so that runs from different start states can be
// compared
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.51ns;
  localparam realtime HOST_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  wire [21:0] scan_out;
  wire [31:0] p0rx_out_data, p0tx_out_data, p1rx_out_data, p1tx_out_data;
  wire [3:0]  p0rx_out_flags, p0tx_out_flags, p1rx_out_flags, p1tx_out_flags;
  wire        p0rx_out_valid, p0tx_out_valid, p1rx_out_valid, p1tx_out_valid;
  wire [3:0]  evt_out;
  wire        reg_ack, reg_irq;
  wire [31:0] reg_rdata;
  wire        axi_awready, axi_wready, axi_arready;
  wire [3:0]  axi_bid, axi_rid;
  wire [1:0]  axi_bresp, axi_rresp;
  wire        axi_bvalid, axi_rvalid, axi_rlast;
  wire [63:0] axi_rdata;

  // Idle inputs: mission mode, no requests, every ready low
  balaguer_rte dut (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .p0rx_in_data   ('0), .p0rx_in_valid (1'b0), .p0rx_in_flags ('0),
    .p0rx_out_data  (p0rx_out_data), .p0rx_out_valid (p0rx_out_valid),
    .p0rx_out_flags (p0rx_out_flags), .p0rx_out_ready (1'b0),
    .p0tx_in_data   ('0), .p0tx_in_valid (1'b0), .p0tx_in_flags ('0),
    .p0tx_out_data  (p0tx_out_data), .p0tx_out_valid (p0tx_out_valid),
    .p0tx_out_flags (p0tx_out_flags), .p0tx_out_ready (1'b0),
    .p1rx_in_data   ('0), .p1rx_in_valid (1'b0), .p1rx_in_flags ('0),
    .p1rx_out_data  (p1rx_out_data), .p1rx_out_valid (p1rx_out_valid),
    .p1rx_out_flags (p1rx_out_flags), .p1rx_out_ready (1'b0),
    .p1tx_in_data   ('0), .p1tx_in_valid (1'b0), .p1tx_in_flags ('0),
    .p1tx_out_data  (p1tx_out_data), .p1tx_out_valid (p1tx_out_valid),
    .p1tx_out_flags (p1tx_out_flags), .p1tx_out_ready (1'b0),
    .evt_in         ('0),
    .evt_out        (evt_out),
    .reg_req        (1'b0), .reg_write (1'b0), .reg_addr ('0), .reg_wdata ('0),
    .reg_ack        (reg_ack), .reg_rdata (reg_rdata), .reg_irq (reg_irq),
    .axi_awid       ('0), .axi_awaddr ('0), .axi_awlen ('0), .axi_awsize ('0),
    .axi_awburst    ('0), .axi_awvalid (1'b0), .axi_awready (axi_awready),
    .axi_wdata      ('0), .axi_wstrb ('0), .axi_wlast (1'b0), .axi_wvalid (1'b0),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid), .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_arid       ('0), .axi_araddr ('0), .axi_arlen ('0), .axi_arsize ('0),
    .axi_arburst    ('0), .axi_arvalid (1'b0), .axi_arready (axi_arready),
    .axi_rid        (axi_rid), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .axi_rlast      (axi_rlast), .axi_rvalid (axi_rvalid),
    .axi_rready     (1'b0)
  );

  int cycles = 400;
  int trace = 0;
  int errors = 0;
  int samples = 0;
  bit released = 1'b0;
  bit done = 1'b0;

  task automatic flag(string domain, string name, logic [63:0] value);
    errors++;
    if (errors <= 20)
      $display("%t %s edge: %s is %h", $realtime, domain, name, value);
  endtask

  // Taken at each falling edge of either clock after the release, so every
  // output is seen once between two edges of its own clock. Data is checked
  // and traced only while its valid is high.
  task automatic sample(string domain);
    logic [63:0] data [8];
    samples++;
    if ($isunknown(p0rx_out_valid)) flag(domain, "p0rx_out_valid", p0rx_out_valid);
    if ($isunknown(p0tx_out_valid)) flag(domain, "p0tx_out_valid", p0tx_out_valid);
    if ($isunknown(p1rx_out_valid)) flag(domain, "p1rx_out_valid", p1rx_out_valid);
    if ($isunknown(p1tx_out_valid)) flag(domain, "p1tx_out_valid", p1tx_out_valid);
    if ($isunknown(axi_awready))    flag(domain, "axi_awready", axi_awready);
    if ($isunknown(axi_wready))     flag(domain, "axi_wready", axi_wready);
    if ($isunknown(axi_arready))    flag(domain, "axi_arready", axi_arready);
    if ($isunknown(axi_bvalid))     flag(domain, "axi_bvalid", axi_bvalid);
    if ($isunknown(axi_bid))        flag(domain, "axi_bid", axi_bid);
    if ($isunknown(axi_bresp))      flag(domain, "axi_bresp", axi_bresp);
    if ($isunknown(axi_rvalid))     flag(domain, "axi_rvalid", axi_rvalid);
    if ($isunknown(axi_rid))        flag(domain, "axi_rid", axi_rid);
    if ($isunknown(axi_rresp))      flag(domain, "axi_rresp", axi_rresp);
    if ($isunknown(axi_rlast))      flag(domain, "axi_rlast", axi_rlast);
    if ($isunknown(reg_ack))        flag(domain, "reg_ack", reg_ack);
    if ($isunknown(reg_irq))        flag(domain, "reg_irq", reg_irq);
    if ($isunknown(evt_out))        flag(domain, "evt_out", evt_out);
    if ($isunknown(scan_out))       flag(domain, "scan_out", scan_out);

    data[0] = p0rx_out_valid === 1'b1 ? {28'd0, p0rx_out_flags, p0rx_out_data} : '0;
    data[1] = p0tx_out_valid === 1'b1 ? {28'd0, p0tx_out_flags, p0tx_out_data} : '0;
    data[2] = p1rx_out_valid === 1'b1 ? {28'd0, p1rx_out_flags, p1rx_out_data} : '0;
    data[3] = p1tx_out_valid === 1'b1 ? {28'd0, p1tx_out_flags, p1tx_out_data} : '0;
    data[4] = axi_rvalid === 1'b1 ? axi_rdata : '0;
    data[5] = reg_ack === 1'b1 ? {32'd0, reg_rdata} : '0;
    data[6] = '0;
    data[7] = '0;
    if ($isunknown(data[0])) flag(domain, "p0rx_out_flags, p0rx_out_data", data[0]);
    if ($isunknown(data[1])) flag(domain, "p0tx_out_flags, p0tx_out_data", data[1]);
    if ($isunknown(data[2])) flag(domain, "p1rx_out_flags, p1rx_out_data", data[2]);
    if ($isunknown(data[3])) flag(domain, "p1tx_out_flags, p1tx_out_data", data[3]);
    if ($isunknown(data[4])) flag(domain, "axi_rdata", data[4]);
    if ($isunknown(data[5])) flag(domain, "reg_rdata", data[5]);

    if (trace != 0)
      $fdisplay(trace, "%0t %s %b%b%b%b %b%b%b %b%h%b %b%h%h%b %b%b%h %h %h %h %h %h %h %h",
                $realtime, domain,
                p0rx_out_valid, p0tx_out_valid, p1rx_out_valid, p1tx_out_valid,
                axi_awready, axi_wready, axi_arready,
                axi_bvalid, axi_bid, axi_bresp,
                axi_rvalid, axi_rid, axi_rresp, axi_rlast,
                reg_ack, reg_irq, evt_out, scan_out,
                data[0], data[1], data[2], data[3], data[4], data[5]);
  endtask

  always @(negedge core_clk) if (released && !done) sample("core");
  always @(negedge host_clk) if (released && !done) sample("host");

  initial begin
    string trace_file;
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace = $fopen(trace_file, "w");
      if (trace == 0) $fatal(1, "cannot write %s", trace_file);
    end

    // Released between edges of both clocks
    repeat (RESET_CYCLES) @(posedge host_clk);
    #1.3ns;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    released = 1'b1;
    $display("%t resets released", $realtime);

    repeat (cycles) @(posedge core_clk);
    done = 1'b1;
    if (trace != 0) $fclose(trace);
    if (errors != 0)
      $error("RESET X FAIL %0d unknown outputs in %0d samples", errors, samples);
    else
      $display("RESET X PASS %0d samples over %0d core cycles", samples, cycles);
    $finish;
  end

endmodule
