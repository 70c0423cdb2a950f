// Host register port: doorbell requests, run control, the core reset flag and
// the host interrupt.
// The run bits live in the core domain; a RUN write raises a request level
// with the new bits held beside it, and is acknowledged on the port once the
// core domain has answered. A write to DB_REQ or RUN is not taken from the
// edge where core_accept falls, ahead of a core reset, until the reset has
// ended: it waits on the port.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        core_accept,
  input  logic        link_up,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic [3:0]  doorbell_request,
  input  logic [3:0]  doorbell_acknowledge,
  output logic        run_request,
  output logic [3:0]  run_value,
  input  logic        run_acknowledge,
  input  logic [3:0]  run_state,
  input  logic [3:0]  halted
);

  localparam logic [31:0] BLOCK_ID = 32'h42525445;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_DB_REQ = 6'h01;
  localparam logic [5:0] ADDR_DB_ACK = 6'h02;
  localparam logic [5:0] ADDR_DB_PENDING = 6'h03;
  localparam logic [5:0] ADDR_RUN = 6'h04;
  localparam logic [5:0] ADDR_RUN_STATUS = 6'h05;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h06;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h07;
  localparam logic [5:0] ADDR_RESET_FLAGS = 6'h08;

  // Request decode
  // A write whose target lives in the core domain waits while that domain is
  // in reset or about to enter it, and is taken once both flags are back.
  logic       run_pending;
  logic       core_write;
  logic       take;
  logic       take_write;
  logic [5:0] word;

  assign word = reg_addr[7:2];
  assign core_write = reg_write & ((word == ADDR_DB_REQ) | (word == ADDR_RUN));
  assign take = reg_req & ~reg_ack & ~run_pending & ~(core_write & ~(core_alive & core_accept));
  assign take_write = take & reg_write;

  // Core reset flag
  // The flag reads set while the core domain's reset is seen here, even
  // through a host reset, and a host write of 1 clears it afterwards.
  logic core_reset_held;
  logic core_reset_flag;
  logic core_reset_clear;

  assign core_reset_flag = core_reset_held | ~core_alive;
  assign core_reset_clear = take_write & (word == ADDR_RESET_FLAGS) & reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_held <= 1'b0;
    end else begin
      core_reset_held <= ~core_alive | (core_reset_held & ~core_reset_clear);
    end
  end

  // Doorbell view
  // Acknowledges count only while the link is up, so stale bits from before
  // a reset never show.
  logic [3:0] acknowledge_seen;
  logic [3:0] pending;
  logic [3:0] pending_last;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  assign acknowledge_seen = doorbell_acknowledge & {4{link_up}};
  assign pending = doorbell_request ^ acknowledge_seen;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_DB_REQ: read_value = {28'd0, doorbell_request};
      ADDR_DB_ACK: read_value = {28'd0, acknowledge_seen};
      ADDR_DB_PENDING: read_value = {28'd0, pending};
      ADDR_RUN: read_value = {28'd0, run_state};
      ADDR_RUN_STATUS: read_value = {23'd0, core_alive, 4'd0, ~halted & {4{core_alive}}};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_RESET_FLAGS: read_value = {31'd0, core_reset_flag};
      default: read_value = '0;
    endcase
  end

  // Port handshake; a RUN write waits for the core domain
  // A core reset during the handshake drops the request level; it is raised
  // again once that reset has ended, so the write still takes effect and is
  // acknowledged only then. An answer that comes while core_accept is down
  // waits, since a reset may follow it.
  logic run_write;
  logic run_done;

  assign run_write = take_write & (word == ADDR_RUN);
  assign run_done = run_pending & run_request & run_acknowledge & core_alive & core_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      run_pending <= 1'b0;
      run_request <= 1'b0;
    end else begin
      reg_ack <= (take & ~run_write) | run_done;
      reg_rdata <= (take & ~reg_write) ? read_value : 32'd0;

      if (run_write) begin
        run_pending <= 1'b1;
      end else if (run_done) begin
        run_pending <= 1'b0;
      end

      // Four-phase request, raised only once the last answer has fallen
      if (run_done || !core_alive) begin
        run_request <= 1'b0;
      end else if (run_pending && !run_request && !run_acknowledge) begin
        run_request <= 1'b1;
      end
    end
  end

  // The run bits beside the request take no reset. A host reset drops the
  // request at once, but the core domain can still take it in the edges
  // that its synchronizer needs to see the drop, and must then load the
  // bits that were written, not zeros that would halt every core.
  always_ff @(posedge clk) begin
    if (rst_n && run_pending && !run_request && !run_acknowledge && core_alive && !run_done) begin
      run_value <= reg_wdata[3:0];
    end
  end

  // Doorbell requests
  // We clear them from a host reset's second edge on, never together with the
  // link flag. The cores must see the link drop first, or a request and its
  // answer falling one core edge apart would raise a doorbell event. Rings
  // count only while the core reset flag is clear.
  logic reset_late_n;

  always_ff @(posedge clk) begin
    reset_late_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !core_reset_flag && take_write && word == ADDR_DB_REQ) begin
      doorbell_request <= doorbell_request ^ reg_wdata[3:0];
    end else if (!reset_late_n || !core_alive) begin
      doorbell_request <= '0;
    end
  end

  // Interrupt status and enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_last <= '0;
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      pending_last <= pending;

      // A pending bit that a core-domain reset clears raises no interrupt
      irq_status <= (irq_status & ~({4{take_write && word == ADDR_IRQ_STATUS}} & reg_wdata[3:0]))
                  | (pending_last & ~pending & {4{core_alive}});
      if (take_write && word == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[3:0];
      end
    end
  end

  assign reg_irq = |(irq_status & irq_enable);

endmodule
