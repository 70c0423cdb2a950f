// Findings R10 to R15, one task each

task automatic review_verdict(string name, string title, int start_count);
  $display("%s %s: %s", name, title, bench_errors() == start_count ? "PASS" : "FAIL");
endtask

// Pin low for hold_cycles core cycles from a falling edge
task automatic review_core_reset(int hold_cycles);
  @(negedge core_clk);
  drop_core_reset();
  repeat (hold_cycles - 1) @(negedge core_clk);
  release_core_reset();
endtask

task automatic review_restart(string what);
  wait_core_running();
  clear_core_reset_flag(what);
endtask

// Rising edges that raised reg_ack. They are sampled at the falling edge, so
// each is listed before the requester sees it at the next rising edge.
realtime review_acks [$];
always @(negedge host_clk) if (reg_ack === 1'b1) review_acks.push_back($realtime - 5.0);

// R10: a shared-memory return and a data RAM or I/O load meet at port 2
task automatic review_port2();
  logic [31:0] value;
  int latency;
  int fillers;
  int extra;
  string kind;
  string stalls;

  host_fill('h3000, 192, 64'h5A5A_3C3C_A5A5_C3C3);
  load_image("port2", 4'hF);
  set_run(4'hF);
  wait_phase(4'hF, 1, 100);
  for (int n = 0; n < 4; n++) model_to_phase(n, 1, 20000);
  host_compare('h3100, 128, "R10 registers read back after the trials");

  // Cycle counts: the slot-aligned load is used after 6 cycles, and the local
  // load loses one cycle exactly when it is in X at c4
  for (int n = 0; n < 4; n++) begin
    host_read32('h3500 + 'h40 * n + 44, value);
    latency = int'(value) - 2;
    check(latency == 6, $sformatf("R10 core %0d: slot-aligned load used after %0d cycles, 6 expected", n, latency));
    stalls = "data RAM load in X at";
    for (int k = 0; k < 11; k++) begin
      fillers = k < 8 ? k : k - 6;
      host_read32('h3500 + 'h40 * n + 4 * k, value);
      extra = int'(value) - (fillers + 3);
      if (k == 8) stalls = {stalls, ", I/O load at"};
      stalls = {stalls, $sformatf(" c%0d:+%0d", fillers + 1, extra)};
      if (k < 8) kind = "data RAM";
      else kind = "I/O";
      check(extra == (fillers == 3), $sformatf("R10 core %0d: %s load in X at c%0d lost %0d cycles", n, kind, fillers + 1, extra));
    end
    $display("R10 core %0d: slot-aligned load used after %0d cycles; cycles lost by the %s", n, latency, stalls);
  end
  set_run(4'h0);
  wait_halted(4'hF);
endtask

// R11: a core reset of a few cycles in the middle of 256-beat bursts
function automatic logic [63:0] review_word(int unsigned address, logic [63:0] seed);
  return seed ^ {16'hB0B0, address[15:0], ~address[15:0], address[15:0]};
endfunction

task automatic review_cut_write(int unsigned first, logic [63:0] seed, int hold_cycles, string what);
  realtime beat_time [256];
  logic [63:0] data [$];
  logic [1:0] resp [$];
  logic [1:0] write_resp;
  logic [3:0] id;
  int mismatches;
  bit ok;

  fork
    begin
      u_axi.aw(4'h1, first, 255, 3, 1, ok);
      check(ok, $sformatf("%s: address not accepted", what));
    end
    begin
      for (int n = 0; n < 256; n++) begin
        u_axi.w(review_word(first + 8 * n, seed), 8'hFF, n == 255, ok);
        beat_time[n] = u_axi.last_w_time;
        if (!ok) begin
          check(0, $sformatf("%s: beat %0d not taken, WREADY held low", what, n));
          break;
        end
        if (n == 99) fork review_core_reset(hold_cycles); join_none
      end
    end
  join
  u_axi.b(id, write_resp, ok);
  check(ok && id == 4'h1 && write_resp === RESP_SLVERR, $sformatf("%s: answered id %0d response %0d, SLVERR expected", what, id,
        write_resp));
  check(!ok || u_axi.last_b_time > u_axi.last_w_time, $sformatf("%s: answered before its last beat", what));
  $display("%s: pin low for %0d core cycles from %0.1f ns, beats taken until %0.1f ns, B %0d at %0.1f ns", what, hold_cycles,
           core_fall_time, u_axi.last_w_time, write_resp, u_axi.last_b_time);

  // Beats taken before the pin fell may have been written, later ones never
  u_axi.read_burst(4'h5, first, 255, 3, 1, data, resp);
  mismatches = 0;
  for (int n = 0; n < 256; n++) begin
    if (n < data.size() && resp[n] === RESP_OKAY && (data[n] === model_shm.read64(first + 8 * n) ||
        beat_time[n] < core_fall_time && data[n] === review_word(first + 8 * n, seed))) begin
      model_shm.write64(first + 8 * n, data[n], 8'hFF);
      continue;
    end
    mismatches++;
    if (mismatches <= 4)
      $error("%s: word 0x%05h reads 0x%016h, old 0x%016h, beat taken at %0.1f ns", what, first + 8 * n,
             n < data.size() ? data[n] : 64'hx, model_shm.read64(first + 8 * n), beat_time[n]);
  end
  if (mismatches > 0) errors++;
endtask

task automatic review_cut_bursts();
  logic [63:0] data [$];
  logic [7:0] strobes [$];
  logic [1:0] resp [$];
  logic [1:0] write_resp;
  logic [63:0] beat;
  logic [1:0] beat_resp;
  logic [3:0] id;
  bit error_seen;
  bit last;
  bit ok;

  host_fill(0, 1024, 64'h0C0C_1111_0000_2222);
  u_axi.handshake_limit = 2000;

  // Ten cycles, then a write at once that must store only its own data
  review_cut_write('h0000, 64'h1010_0000_0000_1010, 10, "R11 write cut by 10 cycles");
  for (int n = 0; n < 4; n++) begin
    data.push_back(review_word('h1800 + 8 * n, 64'h2020_0000_0000_2020));
    strobes.push_back(8'hFF);
    model_shm.write64('h1800 + 8 * n, data[n], 8'hFF);
  end
  u_axi.write_burst(4'h3, 'h1800, 3, 3, 1, data, strobes, write_resp);
  check(write_resp === RESP_OKAY, $sformatf("R11 write after the cut write answered %0d", write_resp));
  review_restart("R11 write cut by 10 cycles");
  host_compare(0, 1024, "R11 memory after the write cut by 10 cycles");

  // The shortest reset, with no write after it
  review_cut_write('h0800, 64'h3030_0000_0000_3030, 4, "R11 write cut by 4 cycles");
  repeat (300) @(posedge host_clk);
  review_restart("R11 write cut by 4 cycles");
  host_compare(0, 1024, "R11 memory after the write cut by 4 cycles");

  // A read cut by ten cycles ends with SLVERR beats through RLAST, and the
  // next read returns memory data
  u_axi.ar(4'h2, 'h1000, 255, 3, 1, ok);
  check(ok, "R11 read: address not accepted");
  error_seen = 0;
  for (int n = 0; n < 256 && ok; n++) begin
    u_axi.r(id, beat, beat_resp, last, ok);
    if (!ok) begin
      check(0, $sformatf("R11 read cut by 10 cycles stopped after %0d beats, no RLAST", n));
      break;
    end
    if (n == 99) fork review_core_reset(10); join_none
    if (beat_resp !== RESP_OKAY) error_seen = 1;
    if (error_seen)
      check(beat_resp === RESP_SLVERR && beat === 64'h0, $sformatf("R11 read beat %0d after the cut: response %0d data 0x%016h", n,
            beat_resp, beat));
    else
      check(beat === model_shm.read64('h1000 + 8 * n), $sformatf("R11 read beat %0d reads 0x%016h before the cut", n, beat));
    check(last == (n == 255), $sformatf("R11 read beat %0d has RLAST %0b", n, last));
  end
  check(error_seen, "R11 read cut by 10 cycles: no SLVERR beat");
  u_axi.read_burst(4'h4, 'h1000, 3, 3, 1, data, resp);
  for (int n = 0; n < 4; n++)
    check(n < data.size() && resp[n] === RESP_OKAY && data[n] === model_shm.read64('h1000 + 8 * n),
          $sformatf("R11 read after the cut read: beat %0d wrong", n));
  review_restart("R11 read cut by 10 cycles");
  u_axi.handshake_limit = 20000;
endtask

// R12: a context switch between the halves of a 64-bit register pair
localparam int unsigned REVIEW_TURN = 'h3F88;

task automatic review_shadows();
  logic [63:0] value;
  logic [63:0] first;
  logic [63:0] second;
  logic [31:0] word [4];
  logic [1:0] resp;

  host_fill('h3000, 32, 64'h0);
  host_write32(REVIEW_TURN, 32'h0);

  // Capture 0 on line 3 and capture 1 on line 4, with different high halves
  host_write32(HOST_WINDOW + WIN_CAPTURE_CFG, 32'h0000_8483);
  host_write32(HOST_WINDOW + WIN_TIMER_LO, 32'h0000_1000);
  host_write32(HOST_WINDOW + WIN_TIMER_HI, 32'hAAAA_0001);
  pulse_event(3);
  host_write32(HOST_WINDOW + WIN_TIMER_LO, 32'h0000_2000);
  host_write32(HOST_WINDOW + WIN_TIMER_HI, 32'hBBBB_0002);
  pulse_event(4);
  host_write32(HOST_WINDOW + WIN_CAPTURE_CFG, 32'h0);
  for (int i = 0; i < 2; i++) begin
    u_axi.read64(HOST_WINDOW + WIN_CAPTURE_LO + 8 * i, value, resp);
    check(resp === RESP_OKAY && value[63:32] == (i == 0 ? 32'hAAAA_0001 : 32'hBBBB_0002),
          $sformatf("R12 set-up: capture %0d holds 0x%016h", i, value));
    model_window.capture[i] = value;
  end

  load_image("shadows", 4'hF);
  set_run(4'hF);
  wait_phase(4'hF, 1, 50);
  for (int n = 0; n < 4; n++) model_to_phase(n, 1, 20000);
  pulse_lines(16'h0F00);
  for (int n = 0; n < 4; n++)
    for (int line = 8; line < 12; line++) model_core[n].raise(EVT_WIRE + line);
  command(2);
  wait_phase(4'hF, 2, 200);
  for (int n = 0; n < 4; n++) model_to_phase(n, 2, 50000);

  // Captures and compares against the model, the timer against its carry
  for (int n = 0; n < 4; n++) begin
    host_compare('h3000 + 'h40 * n + 16, 4, $sformatf("R12 core %0d captures and compares", n));
    for (int i = 0; i < 4; i++) host_read32('h3000 + 'h40 * n + 4 * i, word[i]);
    first = {word[1], word[0]};
    second = {word[3], word[2]};
    $display("R12 core %0d: context 0 read LO 0x%08h, context 1 read 0x%016h, context 0 then read HI 0x%08h", n, word[0],
             second, word[1]);
    check(word[0] > word[2], $sformatf("R12 core %0d: the timer's carry did not fall between the two contexts' LO reads", n));
    check(word[1] == 32'h10 + n && word[3] == 32'h11 + n,
          $sformatf("R12 core %0d: context 0 read 0x%016h and context 1 0x%016h, high halves 0x%0h and 0x%0h expected", n, first,
                    second, 32'h10 + n, 32'h11 + n));
    check(second > first && second - first < 64,
          $sformatf("R12 core %0d: context 1's timer 0x%016h is not just after context 0's 0x%016h", n, second, first));
  end
  // Core 3 wrote last: compare 0 from context 0, compare 1 from context 1
  for (int i = 0; i < 2; i++) begin
    u_axi.read64(HOST_WINDOW + WIN_COMPARE_LO + 8 * i, value, resp);
    check(resp === RESP_OKAY && value == model_window.compare[i] &&
          value == (i == 0 ? 64'h0C00_0003_C0C0_0003 : 64'h1D00_0003_D1D1_0003),
          $sformatf("R12 compare %0d holds 0x%016h, model 0x%016h", i, value, model_window.compare[i]));
  end
  set_run(4'h0);
  wait_halted(4'hF);
endtask

// R13: the frame-end event becomes pending shortly before context 1's ctx.wait
localparam int REVIEW_TRIALS = 14;
localparam int REVIEW_FIRST_GAP = 17;
localparam logic [31:0] REVIEW_LAST = 32'hE0DE_0000;

task automatic review_rx_all(logic [31:0] data, logic [3:0] flags);
  @(negedge core_clk);
  u_rx0.hold(data, flags);
  u_rx1.hold(data, flags);
  u_rx2.hold(data, flags);
  u_rx3.hold(data, flags);
  @(negedge core_clk);
  u_rx0.in_valid = 0;
  u_rx1.in_valid = 0;
  u_rx2.in_valid = 0;
  u_rx3.in_valid = 0;
endtask

// Word A wakes context 1, frame-end word B follows gap cycles later
task automatic review_frame_end(logic [31:0] word_a, logic [31:0] word_b, int gap);
  review_rx_all(word_a, 4'b0000);
  repeat (gap - 2) @(negedge core_clk);
  review_rx_all(word_b, 4'b0010);
endtask

function automatic logic [31:0] review_rx_word(int trial, bit last);
  return 32'hF0A0_0000 | (trial << 4) | last;
endfunction

function automatic string review_seen_text(int first_seen);
  case (first_seen)
    0: return "3 or more cycles before";
    1: return "2 cycles before";
    2: return "1 cycle before";
    default: return "the cycle of or after";
  endcase
endfunction

task automatic review_early_event();
  logic [31:0] probe_pc [3];
  logic [31:0] value;
  logic [31:0] cause;
  logic [31:0] rx_data;
  logic [31:0] probes [3];
  int first_seen [REVIEW_TRIALS];
  int cycles;
  int steps;
  int at_w2;
  int base;

  host_fill('h2000, 512, 64'h0);
  host_fill('h3000, 64, 64'h0);
  load_image("early_event", 4'hF);
  set_run(4'hF);
  wait_phase(4'hF, 1, 50);
  for (int n = 0; n < 4; n++) model_to_phase(n, 1, 20000);
  for (int i = 0; i < 3; i++) host_read32('h2000 + 4 * i, probe_pc[i]);

  // The first wake runs context 1's set-up, so it gets a word of its own
  review_rx_all(REVIEW_LAST - 1, 4'b0000);
  repeat (80) @(posedge core_clk);
  for (int t = 0; t < REVIEW_TRIALS; t++) begin
    review_frame_end(review_rx_word(t, 0), review_rx_word(t, 1), REVIEW_FIRST_GAP + t);
    repeat (80) @(posedge core_clk);
  end
  review_rx_all(REVIEW_LAST, 4'b0000);
  wait_phase(4'hF, 2, 100);

  // The hardware's records, and where the frame-end event was first seen.
  // A wake at once takes 6 cycles from the CYCLE read before the probes to the
  // one after the wake: three probes, the ctx.wait, the cycle it costs and the
  // read itself.
  at_w2 = 0;
  for (int n = 0; n < 4; n++) begin
    for (int t = 0; t < REVIEW_TRIALS; t++) begin
      base = 'h2000 + 'h400 * n + 16 + 24 * (2 * t + 2);
      host_read32(base, cause);
      host_read32(base + 8, rx_data);
      for (int i = 0; i < 3; i++) host_read32(base + 12 + 4 * i, probes[i]);
      host_read32('h3000 + 'h80 * n + 4 * (2 * t + 2), value);
      cycles = int'(value);
      first_seen[t] = 3;
      for (int i = 2; i >= 0; i--) if (probes[i][EVT_RX_END]) first_seen[t] = i;
      if (n == 0)
        $display("R13 core 0 gap %0d: frame end pending from %s ctx.wait, woken with ctx_cause 0x%08h after %0d cycles, RX_DATA 0x%08h",
                 REVIEW_FIRST_GAP + t, review_seen_text(first_seen[t]), cause, cycles, rx_data);
      if (n == 0 && first_seen[t] == 1) at_w2++;
      check(cause == 32'h9 && rx_data == review_rx_word(t, 1),
            $sformatf("R13 core %0d gap %0d: frame end not handled, ctx_cause 0x%08h RX_DATA 0x%08h", n, REVIEW_FIRST_GAP + t, cause,
                      rx_data));
      if (first_seen[t] < 3)
        check(cycles == 6, $sformatf("R13 core %0d gap %0d: event pending at ctx.wait, woken again after %0d cycles, 6 expected",
              n, REVIEW_FIRST_GAP + t, cycles));
    end

    // The model takes each frame end before the instruction that first saw it
    model_core[n].mac_receive(REVIEW_LAST - 1, 4'b0000);
    steps = 0;
    do begin
      model_core[n].step();
      steps++;
    end while (steps < 2000 && !(model_core[n].current == 1 && model_core[n].waiting[1]));
    for (int t = 0; t < REVIEW_TRIALS; t++) begin
      base = 'h2000 + 'h400 * n + 16 + 24 * (2 * t + 2);
      for (int i = 0; i < 3; i++) host_read32(base + 12 + 4 * i, probes[i]);
      first_seen[t] = 3;
      for (int i = 2; i >= 0; i--) if (probes[i][EVT_RX_END]) first_seen[t] = i;
      model_core[n].mac_receive(review_rx_word(t, 0), 4'b0000);
      steps = 0;
      do begin
        model_core[n].step();
        steps++;
      end while (steps < 2000 && !(first_seen[t] < 3 ? model_core[n].current == 1 && model_core[n].pc[1] == probe_pc[first_seen[t]]
                                                      : model_core[n].waiting[1]));
      model_core[n].mac_receive(review_rx_word(t, 1), 4'b0010);
      do begin
        model_core[n].step();
        steps++;
      end while (steps < 2000 && !(model_core[n].waiting[1] && (model_core[n].mask[1] & model_core[n].pending) == 0));
      check(steps < 2000, $sformatf("R13 model of core %0d lost its way in trial %0d", n, t));
    end
    model_core[n].mac_receive(REVIEW_LAST, 4'b0000);
    model_to_phase(n, 2, 20000);
    host_compare('h2000 + 'h400 * n, 2 + 3 * (2 * REVIEW_TRIALS + 3), $sformatf("R13 core %0d records", n));
  end
  check(at_w2 > 0, "R13: no trial had the frame end become pending two cycles before ctx.wait");
  set_run(4'h0);
  wait_halted(4'hF);
endtask

// R14: the core reset pin falls just before a core_clk edge while every slot
// carries a store. Each store holds its own address in its high half.
realtime review_fall_time;
bit review_fell;

always @(negedge p0rx_out_valid) begin
  review_fall_time = $realtime;
  review_fell = 1;
end

function automatic bit review_tagged(int unsigned address, logic [31:0] value, logic [31:0] old);
  return value === old || value[31:16] === 16'(CORE_SHM + address);
endfunction

// Words of the store regions hold their old value or a store to that very
// address; every other word equals the model
task automatic review_check_tags(int unsigned first, int words, string what);
  logic [63:0] data [$];
  logic [1:0] resp [$];
  logic [63:0] old;
  int unsigned address;
  int mismatches;
  bit ok;
  mismatches = 0;
  for (int w = 0; w < words; w += 256) begin
    u_axi.read_burst(4'h7, first + 8 * w, 255, 3, 1, data, resp);
    for (int i = 0; i < 256; i++) begin
      address = first + 8 * (w + i);
      old = model_shm.read64(address);
      if (i >= data.size()) ok = 0;
      else if (address >= 'h2000 && address < 'h2800)
        ok = review_tagged(address, data[i][31:0], old[31:0]) && review_tagged(address + 4, data[i][63:32], old[63:32]);
      else ok = data[i] === old;
      ok = ok && resp[i] === RESP_OKAY;
      if (!ok) begin
        mismatches++;
        if (mismatches <= 4) $error("%s: word 0x%05h reads 0x%016h, old 0x%016h", what, address, data[i], old);
      end
    end
  end
  if (mismatches > 0) errors++;
endtask

task automatic review_reset_edges();
  realtime offsets [5] = '{4.0, 1.0, 0.1, 0.01, 0.001};
  realtime edge_times [4];
  int at_edge;
  int falls_at_edge_2;

  host_fill(0, SHM_WORDS, 64'h7E57_0000_0000_7E57);
  load_image("store_tags", 4'hF);
  u_tx0.hold();
  u_tx1.hold();
  u_tx2.hold();
  u_tx3.hold();
  for (int o = 0; o < 5; o++) begin
    falls_at_edge_2 = 0;
    for (int slot = 0; slot < 5; slot++) begin
      for (int n = 0; n < 4; n++) host_write32(MAILBOX + 8 * n, 32'h0);
      set_run(4'hF);
      wait_phase(4'hF, 1, 50);
      repeat (40) @(posedge core_clk);
      check(p0rx_out_valid === 1'b1, "R14: core 0 offers no MAC word before the reset");

      // The edge after the fall registers this slot's request in the crossbar
      do begin
        @(posedge core_clk);
        #(1.0);
      end while ((core_edges - release_edge) % 5 != slot);
      #(core_period_ns - 1.0 - offsets[o]);
      review_fell = 0;
      drop_core_reset();
      for (int e = 0; e < 4; e++) begin
        @(posedge core_clk);
        edge_times[e] = $realtime;
      end
      #(1.0);
      at_edge = -1;
      for (int e = 0; e < 4; e++) if (review_fell && review_fall_time == edge_times[e]) at_edge = e + 1;
      if (at_edge == 2) falls_at_edge_2++;
      check(review_fell && at_edge == 2,
            $sformatf("R14 pin %0.3f ns before the edge of slot %0d: p0rx_out_valid %s", offsets[o], slot,
                      !review_fell ? "did not fall" : at_edge < 0 ? $sformatf("fell between core_clk edges, %0.3f ns after the pin",
                      review_fall_time - core_fall_time) : $sformatf("fell at core_clk edge %0d after the pin", at_edge)));
      repeat (2) @(negedge core_clk);
      release_core_reset();
      review_restart($sformatf("R14 pin %0.3f ns before slot %0d", offsets[o], slot));
      review_check_tags('h2000, 256, $sformatf("R14 pin %0.3f ns before the edge of slot %0d", offsets[o], slot));
    end
    $display("R14 pin %0.3f ns before a core_clk edge: the offered word fell exactly at the second edge after the pin in %0d of 5 slots",
             offsets[o], falls_at_edge_2);
  end
  set_run(4'h0);
  wait_halted(4'hF);
  u_tx0.release_ready();
  u_tx1.release_ready();
  u_tx2.release_ready();
  u_tx3.release_ready();
  review_check_tags(0, SHM_WORDS, "R14 whole memory after the resets");
endtask

// R15: DB_REQ and RUN writes while the core domain is in reset
task automatic review_check_ack(realtime asked, int most_edges, string what);
  int edges;
  check(review_acks.size() == 1, $sformatf("%s: %0d acknowledges for one write", what, review_acks.size()));
  if (review_acks.size() == 0) return;
  edges = host_edges_between(core_release_time, review_acks[0]);
  $display("%s: asked at %0.1f ns, core domain out of reset at %0.1f ns, acknowledged at %0.1f ns, host edge %0d after it", what,
           asked, core_release_time, review_acks[0], edges);

  // The end of the reset crosses through two flops, so no earlier edge can
  // know of it
  check(review_acks[0] > core_release_time, $sformatf("%s: acknowledged at %0.1f ns, while the core domain was in reset", what,
        review_acks[0]));
  check(review_acks[0] <= core_release_time || edges >= 2,
        $sformatf("%s: acknowledged at host edge %0d after the core reset ended, before it could be seen", what, edges));
  check(edges <= most_edges, $sformatf("%s: acknowledged %0d host edges after the core reset ended", what, edges));
endtask

task automatic review_reg_port();
  logic [31:0] value;
  realtime asked;
  bit cut_inside;

  // A doorbell write waits out the reset, then is taken and ignored
  load_image("idle", 4'hF);
  @(negedge core_clk);
  drop_core_reset();
  repeat (4) @(posedge host_clk);
  u_reg.read_reg(REG_RUN_STATUS, value);
  check(value[8] == 1'b0, $sformatf("R15: RUN_STATUS 0x%08h during the core reset", value));
  review_acks.delete();
  asked = $realtime;
  fork
    u_reg.write_reg(REG_DB_REQ, 32'h1);
    begin
      repeat (40) @(negedge core_clk);
      release_core_reset();
    end
  join
  review_check_ack(asked, 20, "R15 DB_REQ write in the core reset");
  u_reg.read_reg(REG_DB_REQ, value);
  check(value == 0, $sformatf("R15: DB_REQ reads 0x%08h after a write taken with CORE_RESET set", value));
  u_reg.read_reg(REG_RESET_FLAGS, value);
  check(value == 1, $sformatf("R15: RESET_FLAGS reads 0x%08h after the core reset", value));
  repeat (10) @(posedge core_clk);
  host_read32(HOST_WINDOW + WIN_DB_REQ, value);
  check(value == 0, $sformatf("R15: window DB_REQ 0x%08h after a write taken with CORE_RESET set", value));
  review_restart("R15 DB_REQ write in the core reset");
  ring(4'h1);
  repeat (10) @(posedge core_clk);
  host_read32(HOST_WINDOW + WIN_DB_REQ, value);
  check(value == 1, $sformatf("R15: window DB_REQ 0x%08h after a ring with CORE_RESET clear", value));

  // A RUN write waits out the reset, then starts the cores. It also waits
  // for the bridge's link, which comes up about ten cycles after the reset,
  // and for the handshake with the core domain, so it is given longer.
  for (int n = 0; n < 4; n++) host_write32(MAILBOX + 8 * n, 32'h0);
  @(negedge core_clk);
  drop_core_reset();
  repeat (4) @(posedge host_clk);
  review_acks.delete();
  asked = $realtime;
  fork
    u_reg.write_reg(REG_RUN, 32'hF);
    begin
      repeat (40) @(negedge core_clk);
      release_core_reset();
    end
  join
  run_bits = 4'hF;
  review_check_ack(asked, 40, "R15 RUN write in the core reset");
  u_reg.read_reg(REG_RUN, value);
  check(value == 32'hF, $sformatf("R15: RUN reads 0x%08h after a write of 0xF in the core reset", value));
  wait_phase(4'hF, 1, 50);
  review_restart("R15 RUN write in the core reset");

  // A core reset inside a RUN write's handshake: the write is carried over
  // once the reset has ended
  for (int offset = 1; offset <= 4; offset++) begin
    for (int n = 0; n < 4; n++) host_write32(MAILBOX + 8 * n, 32'h0);
    review_acks.delete();
    fork
      u_reg.write_reg(REG_RUN, 32'h5);
      begin
        wait (reg_req === 1'b1);
        asked = $realtime;
        @(posedge host_clk);
        repeat (offset) @(posedge host_clk);
        #(1.0);
        cut_inside = review_acks.size() == 0 && reg_ack === 1'b0;
        drop_core_reset();
        repeat (30) @(negedge core_clk);
        release_core_reset();
      end
    join
    run_bits = 4'h5;
    check(cut_inside, $sformatf("R15: the RUN write was acknowledged before the core reset, %0d host edges after it was taken", offset));
    review_check_ack(asked, 40, $sformatf("R15 RUN write cut %0d host edges after it was taken", offset));
    u_reg.read_reg(REG_RUN, value);
    check(value == 32'h5, $sformatf("R15: RUN reads 0x%08h after a write of 0x5 cut by the core reset", value));
    wait_phase(4'h5, 1, 50);
    u_reg.read_reg(REG_RUN_STATUS, value);
    check(value[3:0] == 4'h5, $sformatf("R15: RUN_STATUS 0x%08h after a write of 0x5 cut by the core reset", value));
    review_restart($sformatf("R15 RUN write cut %0d host edges after it was taken", offset));
  end
  set_run(4'h0);
  wait_halted(4'hF);
endtask

task automatic run_review();
  int start_count;

  start_count = bench_errors();
  review_port2();
  review_verdict("R10", "shared-memory return and local load at write port 2", start_count);

  start_count = bench_errors();
  review_cut_bursts();
  review_verdict("R11", "256-beat bursts cut by a core reset of 10 and 4 cycles", start_count);

  start_count = bench_errors();
  review_shadows();
  review_verdict("R12", "64-bit reads and writes split by a context switch", start_count);

  start_count = bench_errors();
  review_early_event();
  review_verdict("R13", "frame end pending before ctx.wait", start_count);

  start_count = bench_errors();
  review_reset_edges();
  review_verdict("R14", "core reset pin just before a core_clk edge with stores in every slot", start_count);

  start_count = bench_errors();
  review_reg_port();
  review_verdict("R15", "DB_REQ and RUN writes during a core reset", start_count);
endtask
