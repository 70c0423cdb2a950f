-- Shared memory slots, doorbells and the AXI bridge at message level

const
  -- 0 is the design. The others are broken on purpose so that each check
  -- can be seen to fail.
  --   1  the FIFOs keep their entries through a reset of one domain
  --   2  a write cut by core_rst_n is answered at once, before WLAST
  --   3  acknowledges cross into host_clk through one shared handshake
  --   4  no reset flags beside the doorbells
  --   5  the host ports stop only at the cut, when the core logic is
  --      already in reset
  --   6  the host cuts the link and clears the doorbells as soon as the
  --      pin falls, while the core logic still runs
  BUG : 0;

  -- The doorbells and the bridge share only the resets and the slot
  -- counter. Together they take about fifteen minutes, so the everyday
  -- runs switch one of them off. RUN writes share only the resets and the
  -- port gate with the rest, and are checked beside the doorbells alone.
  DOORBELLS : true;
  BRIDGE : true;
  RUN_WRITES : DOORBELLS & !BRIDGE;

  CORES : 2;
  QUEUE_DEPTH : 2;
  MAX_BEATS : 2;
  W_DEPTH : 2;
  R_DEPTH : 2;

type
  CoreId : 0..CORES-1;
  SlotId : 0..CORES;
  BeatIndex : 0..MAX_BEATS-1;
  BeatCount : 0..MAX_BEATS;
  BurstLength : 1..MAX_BEATS;
  Domain : enum { CORE_CLK, HOST_CLK };
  Response : enum { OKAY, SLVERR };

  RequestKind : enum { BELL_READ, BELL_ACK, BELL_CLEAR };
  CoreQueue : record
    kind : array [0..QUEUE_DEPTH-1] of RequestKind;
    count : 0..QUEUE_DEPTH;
  end;
  Firmware : enum { IDLE, READING, ACKING };

  -- Entries carry the tag of their burst and their beat number. Both are
  -- ghost fields, as is live, which a reset clears.
  AddressEntry : record
    valid : boolean;
    live : boolean;
    length : BurstLength;
    tag : boolean;
  end;
  BeatEntry : record
    live : boolean;
    last : boolean;
    tag : boolean;
    beat : BeatIndex;
  end;
  WriteFifo : record
    entry : array [0..W_DEPTH-1] of BeatEntry;
    count : 0..W_DEPTH;
  end;
  ReadFifo : record
    entry : array [0..R_DEPTH-1] of BeatEntry;
    count : 0..R_DEPTH;
  end;
  ResponseEntry : record
    valid : boolean;
    live : boolean;
    tag : boolean;
  end;

  Engine : record
    writing : boolean;
    write_length : BurstLength;
    write_beat : BeatIndex;
    write_tag : boolean;
    reading : boolean;
    read_length : BurstLength;
    read_beat : BeatIndex;
    read_tag : boolean;
  end;

  SlaveWrite : enum { W_IDLE, W_DATA, W_RESPONSE };
  Slave : record
    write_state : SlaveWrite;
    write_left : BeatCount;
    write_cut : boolean;
    reading : boolean;
    read_left : BeatCount;
    read_cut : boolean;
  end;

  MasterWrite : enum { MW_IDLE, MW_DATA, MW_WAIT_B };
  Master : record
    write_state : MasterWrite;
    write_length : BurstLength;
    write_sent : BeatCount;
    write_tag : boolean;
    write_may_fail : boolean;
    reading : boolean;
    read_length : BurstLength;
    read_received : BeatCount;
    read_tag : boolean;
    read_may_fail : boolean;
  end;

var
  -- reset pins and synchronizer outputs, reset_seen[clock][source]
  -- reset_pin[CORE_CLK] is the core pin as its synchronizer sees it,
  -- reset_seen[CORE_CLK][CORE_CLK] the core logic's own reset and
  -- reset_seen[HOST_CLK][CORE_CLK] the inverse of core_alive.
  reset_pin : array [Domain] of boolean;
  reset_seen : array [Domain] of array [Domain] of boolean;
  resets_allowed : boolean;

  -- core_clk
  slot : SlotId;
  queue : array [CoreId] of CoreQueue;
  firmware : array [CoreId] of Firmware;
  ack : array [CoreId] of boolean;
  req_sync : array [CoreId] of boolean;
  host_reset_flag : array [CoreId] of boolean;
  engine : Engine;
  running : boolean;
  run_bits : boolean;
  run_ack : boolean;
  run_request_sync : boolean;

  -- host_clk
  req : array [CoreId] of boolean;
  ack_sync : array [CoreId] of boolean;
  core_reset_flag : boolean;
  running_sync : boolean;
  core_accept : boolean;
  run_pending : boolean;
  run_request : boolean;
  run_value : boolean;
  run_ack_sync : boolean;
  slave : Slave;

  -- crossings
  aw_fifo : AddressEntry;
  w_fifo : WriteFifo;
  ar_fifo : AddressEntry;
  r_fifo : ReadFifo;
  b_fifo : ResponseEntry;

  -- variant 3 only
  ack_host : array [CoreId] of boolean;
  handshake_busy : boolean;
  handshake_core : CoreId;

  -- AXI master and host firmware, with ghost state
  master : Master;
  ringing : array [CoreId] of boolean;
  acknowledged : array [CoreId] of boolean;

-- Reset views

function core_logic_reset() : boolean;
begin
  return reset_seen[CORE_CLK][CORE_CLK];
end;

function core_side_reset() : boolean;
begin
  return reset_seen[CORE_CLK][CORE_CLK] | reset_seen[CORE_CLK][HOST_CLK];
end;

function host_logic_reset() : boolean;
begin
  return reset_seen[HOST_CLK][HOST_CLK];
end;

function host_side_reset() : boolean;
begin
  return reset_seen[HOST_CLK][HOST_CLK] | reset_seen[HOST_CLK][CORE_CLK];
end;

function host_sees_ack(i : CoreId) : boolean;
begin
  if BUG = 3 then
    return ack_host[i];
  end;
  return ack_sync[i];
end;

-- Host ports into the core domain

function port_open() : boolean;
begin
  return core_accept & !reset_seen[HOST_CLK][CORE_CLK];
end;

procedure port_take();
begin
  assert !core_logic_reset() "transfer taken while the core logic is in reset";
end;

-- Queues

procedure core_push(i : CoreId; kind : RequestKind);
begin
  assert queue[i].count < QUEUE_DEPTH "core queue overflow";
  queue[i].kind[queue[i].count] := kind;
  queue[i].count := queue[i].count + 1;
end;

procedure core_pop(i : CoreId);
begin
  for k : 0..QUEUE_DEPTH-2 do
    if k + 1 < queue[i].count then
      queue[i].kind[k] := queue[i].kind[k+1];
    else
      undefine queue[i].kind[k];
    end;
  end;
  undefine queue[i].kind[QUEUE_DEPTH-1];
  queue[i].count := queue[i].count - 1;
end;

procedure core_clear(i : CoreId);
begin
  undefine queue[i].kind;
  queue[i].count := 0;
  firmware[i] := IDLE;
end;

procedure w_pop();
begin
  for k : 0..W_DEPTH-2 do
    if k + 1 < w_fifo.count then
      w_fifo.entry[k] := w_fifo.entry[k+1];
    else
      undefine w_fifo.entry[k];
      w_fifo.entry[k].live := false;
    end;
  end;
  undefine w_fifo.entry[W_DEPTH-1];
  w_fifo.entry[W_DEPTH-1].live := false;
  w_fifo.count := w_fifo.count - 1;
end;

procedure r_pop();
begin
  for k : 0..R_DEPTH-2 do
    if k + 1 < r_fifo.count then
      r_fifo.entry[k] := r_fifo.entry[k+1];
    else
      undefine r_fifo.entry[k];
      r_fifo.entry[k].live := false;
    end;
  end;
  undefine r_fifo.entry[R_DEPTH-1];
  r_fifo.entry[R_DEPTH-1].live := false;
  r_fifo.count := r_fifo.count - 1;
end;

procedure fifo_clear();
begin
  undefine w_fifo;
  w_fifo.count := 0;
  for k : 0..W_DEPTH-1 do
    w_fifo.entry[k].live := false;
  end;
  undefine r_fifo;
  r_fifo.count := 0;
  for k : 0..R_DEPTH-1 do
    r_fifo.entry[k].live := false;
  end;
  undefine aw_fifo;
  aw_fifo.valid := false;
  aw_fifo.live := false;
  undefine ar_fifo;
  ar_fifo.valid := false;
  ar_fifo.live := false;
  undefine b_fifo;
  b_fifo.valid := false;
  b_fifo.live := false;
end;

-- Variant 1 marks the entries dead but leaves them in place for the side
-- that is not in reset.
procedure fifo_reset();
begin
  if BUG = 1 then
    for k : 0..W_DEPTH-1 do
      w_fifo.entry[k].live := false;
    end;
    for k : 0..R_DEPTH-1 do
      r_fifo.entry[k].live := false;
    end;
    aw_fifo.live := false;
    ar_fifo.live := false;
    b_fifo.live := false;
  else
    fifo_clear();
  end;
end;

procedure engine_reset();
begin
  undefine engine;
  engine.writing := false;
  engine.reading := false;
end;

procedure slave_reset();
begin
  undefine slave;
  slave.write_state := W_IDLE;
  slave.reading := false;
end;

procedure master_write_done();
begin
  master.write_state := MW_IDLE;
  undefine master.write_length;
  undefine master.write_sent;
  undefine master.write_may_fail;
end;

procedure master_read_done();
begin
  master.reading := false;
  undefine master.read_length;
  undefine master.read_received;
  undefine master.read_may_fail;
end;

-- Host reset

-- Assertion is asynchronous in both clocks, so it is one step here. The
-- two reset flags are set while the other domain's reset is seen, and the
-- flag of the domain being reset is cleared unless that reset is held.
procedure host_reset();
begin
  reset_pin[HOST_CLK] := true;
  reset_seen[CORE_CLK][HOST_CLK] := true;
  reset_seen[HOST_CLK][HOST_CLK] := true;

  fifo_reset();
  engine_reset();
  running_sync := false;
  for i : CoreId do
    req[i] := false;
    ack[i] := false;
    req_sync[i] := false;
    ack_sync[i] := false;
    ack_host[i] := false;
  end;
  handshake_busy := false;
  undefine handshake_core;

  slave_reset();
  master_write_done();
  master_read_done();

  -- The RUN handshake clears on both sides, as a doorbell pair does. The
  -- core drops its acknowledge once it sees the request fall, which is
  -- before the link comes back.
  run_pending := false;
  run_request := false;
  run_request_sync := false;
  run_ack := false;
  run_ack_sync := false;
  undefine run_value;
  core_reset_flag := (BUG != 4) & reset_seen[HOST_CLK][CORE_CLK];
  for i : CoreId do
    ringing[i] := false;
    undefine acknowledged[i];
    host_reset_flag[i] := (BUG != 4);
  end;
end;

-- Core reset steps

-- Cut, once core_alive falls in host_clk
procedure core_cut();
begin
  reset_seen[HOST_CLK][CORE_CLK] := true;
  fifo_reset();
  running_sync := false;
  for i : CoreId do
    req[i] := false;
    ack_sync[i] := false;
    ack_host[i] := false;
  end;
  core_reset_flag := (BUG != 4);
  run_request := false;
  if master.write_state != MW_IDLE then
    master.write_may_fail := true;
  end;
  if master.reading then
    master.read_may_fail := true;
  end;
  if BUG = 5 then
    core_accept := false;
  end;
end;

-- Stop, at the pin's fall
procedure core_stop();
begin
  reset_pin[CORE_CLK] := true;
  if BUG != 5 then
    core_accept := false;
  end;
  if BUG = 6 & !reset_seen[HOST_CLK][CORE_CLK] then
    core_cut();
  end;
end;

-- Entry of the core logic
-- The host ends of the FIFOs keep their entries until the cut. The core side
-- takes nothing from them before the link comes back, and the host can
-- still drain R beats and a B that were written before the entry.
procedure core_enter();
begin
  reset_seen[CORE_CLK][CORE_CLK] := true;
  engine_reset();
  slot := 0;
  running := false;
  -- The core takes a RUN request only once the link is back, and by then
  -- its copy of the request has followed the cut.
  run_bits := false;
  run_ack := false;
  run_request_sync := false;
  for i : CoreId do
    core_clear(i);
    ack[i] := false;
    req_sync[i] := false;
    host_reset_flag[i] := (BUG != 4) & reset_seen[CORE_CLK][HOST_CLK];
  end;
  handshake_busy := false;
  undefine handshake_core;
end;

-- Start

startstate "both domains running"
begin
  for d : Domain do
    reset_pin[d] := false;
    for s : Domain do
      reset_seen[d][s] := false;
    end;
  end;
  resets_allowed := true;

  slot := 0;
  for i : CoreId do
    core_clear(i);
    ack[i] := false;
    req_sync[i] := false;
    host_reset_flag[i] := false;
    req[i] := false;
    ack_sync[i] := false;
    ack_host[i] := false;
    ringing[i] := false;
    undefine acknowledged[i];
  end;
  engine_reset();
  running := true;
  run_bits := false;
  run_ack := false;
  run_request_sync := false;
  core_reset_flag := false;
  running_sync := true;
  core_accept := true;
  run_pending := false;
  run_request := false;
  undefine run_value;
  run_ack_sync := false;
  slave_reset();
  fifo_clear();
  handshake_busy := false;
  undefine handshake_core;

  undefine master;
  master_write_done();
  master_read_done();
  master.write_tag := false;
  master.read_tag := false;
end;

-- Resets

rule "host reset asserted"
  resets_allowed & !reset_pin[HOST_CLK]
==>
begin
  host_reset();
end;

rule "core reset pin falls"
  resets_allowed & !reset_pin[CORE_CLK]
==>
begin
  core_stop();
end;

-- A pulse that ends before this step leaves the core logic running.
rule "core logic enters reset"
  reset_pin[CORE_CLK] & !core_logic_reset()
==>
begin
  core_enter();
end;

rule "core_alive falls"
  core_logic_reset() & !reset_seen[HOST_CLK][CORE_CLK]
==>
begin
  core_cut();
end;

ruleset source : Domain do
  rule "reset pin released"
    reset_pin[source]
  ==>
  begin
    reset_pin[source] := false;
  end;
end;

ruleset clock : Domain do
  rule "host reset synchronizer released"
    !reset_pin[HOST_CLK] & reset_seen[clock][HOST_CLK]
  ==>
  begin
    reset_seen[clock][HOST_CLK] := false;
  end;
end;

-- The sequencer holds the core logic in reset for four cycles at least, so
-- core_alive always falls first.
rule "core logic leaves reset"
  !reset_pin[CORE_CLK] & core_logic_reset() & reset_seen[HOST_CLK][CORE_CLK]
==>
begin
  reset_seen[CORE_CLK][CORE_CLK] := false;
end;

-- core_alive stays low for more than one host edge, so the slave, which
-- latches a cut at the next edge, always does so first.
rule "core_alive rises"
  reset_seen[HOST_CLK][CORE_CLK] & !core_logic_reset()
  & (host_logic_reset()
     | !((slave.write_state != W_IDLE & !slave.write_cut)
         | (slave.reading & !slave.read_cut)))
==>
begin
  reset_seen[HOST_CLK][CORE_CLK] := false;
end;

rule "core_accept rises"
  !core_accept & !reset_pin[CORE_CLK] & !core_logic_reset()
  & !reset_seen[HOST_CLK][CORE_CLK]
==>
begin
  core_accept := true;
end;

-- Liveness is only asked of runs in which resets have stopped, so every
-- liveness property below holds trivially while resets_allowed is set.
-- Each reachable state has a twin with resets stopped.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Core firmware

ruleset i : CoreId do
  rule "core reads its doorbell"
    DOORBELLS & !core_logic_reset()
    & firmware[i] = IDLE & queue[i].count < QUEUE_DEPTH
  ==>
  begin
    core_push(i, BELL_READ);
    firmware[i] := READING;
  end;

  rule "core acknowledges"
    !core_logic_reset() & firmware[i] = ACKING & queue[i].count < QUEUE_DEPTH
  ==>
  begin
    core_push(i, BELL_ACK);
    firmware[i] := IDLE;
  end;
end;

-- Core slots

ruleset i : CoreId do
  rule "core slot"
    !core_logic_reset() & slot = i
  ==>
  var
    kind : RequestKind;
  begin
    if queue[i].count > 0 then
      kind := queue[i].kind[0];
      core_pop(i);

      switch kind
      case BELL_READ:
        assert firmware[i] = READING "doorbell result without a read";
        if host_reset_flag[i] then
          core_push(i, BELL_CLEAR);
          firmware[i] := IDLE;
        elsif req_sync[i] != ack[i] then
          firmware[i] := ACKING;
        else
          firmware[i] := IDLE;
        end;

      case BELL_ACK:
        if !core_side_reset() & !host_reset_flag[i] then
          ack[i] := !ack[i];
          if ringing[i] then
            acknowledged[i] := true;
          end;
          -- variant 3 passes the toggle to host_clk as an event and loses
          -- it while the handshake is busy
          if BUG = 3 & !handshake_busy then
            handshake_busy := true;
            handshake_core := i;
          end;
        end;

      case BELL_CLEAR:
        if !reset_seen[CORE_CLK][HOST_CLK] then
          host_reset_flag[i] := false;
        end;
      end;
    end;
    slot := slot + 1;
  end;
end;

-- Host slot

rule "host slot writes a beat"
  !core_logic_reset() & slot = CORES & !core_side_reset()
  & engine.writing & w_fifo.count > 0
==>
var
  beat : BeatEntry;
begin
  beat := w_fifo.entry[0];
  w_pop();
  assert beat.live "stale write beat replayed into memory";
  assert beat.tag = engine.write_tag "write beat of another burst";
  assert beat.beat = engine.write_beat "write beat at a wrong address";

  if engine.write_beat = engine.write_length - 1 then
    assert beat.last "WLAST missing on the last beat";
    assert !b_fifo.valid "B FIFO overflow";
    b_fifo.valid := true;
    b_fifo.live := true;
    b_fifo.tag := engine.write_tag;
    engine.writing := false;
    undefine engine.write_length;
    undefine engine.write_beat;
    undefine engine.write_tag;
  else
    assert !beat.last "WLAST before the last beat";
    engine.write_beat := engine.write_beat + 1;
  end;
  slot := 0;
end;

rule "host slot reads a beat"
  !core_logic_reset() & slot = CORES & !core_side_reset()
  & engine.reading & r_fifo.count < R_DEPTH
==>
begin
  r_fifo.entry[r_fifo.count].live := true;
  r_fifo.entry[r_fifo.count].tag := engine.read_tag;
  r_fifo.entry[r_fifo.count].beat := engine.read_beat;
  r_fifo.entry[r_fifo.count].last :=
    (engine.read_beat = engine.read_length - 1);
  r_fifo.count := r_fifo.count + 1;

  if engine.read_beat = engine.read_length - 1 then
    engine.reading := false;
    undefine engine.read_length;
    undefine engine.read_beat;
    undefine engine.read_tag;
  else
    engine.read_beat := engine.read_beat + 1;
  end;
  slot := 0;
end;

rule "host slot unused"
  !core_logic_reset() & slot = CORES
  & (core_side_reset()
     | !((engine.writing & w_fifo.count > 0)
         | (engine.reading & r_fifo.count < R_DEPTH)))
==>
begin
  slot := 0;
end;

-- Bridge engine

rule "engine takes a write address"
  !core_side_reset() & !engine.writing & aw_fifo.valid
==>
begin
  assert aw_fifo.live "stale write address replayed";
  engine.writing := true;
  engine.write_length := aw_fifo.length;
  engine.write_beat := 0;
  engine.write_tag := aw_fifo.tag;
  undefine aw_fifo;
  aw_fifo.valid := false;
  aw_fifo.live := false;
end;

rule "engine takes a read address"
  !core_side_reset() & !engine.reading & ar_fifo.valid
==>
begin
  assert ar_fifo.live "stale read address replayed";
  engine.reading := true;
  engine.read_length := ar_fifo.length;
  engine.read_beat := 0;
  engine.read_tag := ar_fifo.tag;
  undefine ar_fifo;
  ar_fifo.valid := false;
  ar_fifo.live := false;
end;

-- Level synchronizers

rule "running flag set"
  BRIDGE & !core_side_reset() & !running
==>
begin
  running := true;
end;

rule "running flag crosses"
  BRIDGE & !host_side_reset() & running_sync != running
==>
begin
  running_sync := running;
end;

ruleset i : CoreId do
  rule "request crosses"
    !core_side_reset() & req_sync[i] != req[i]
  ==>
  begin
    req_sync[i] := req[i];
  end;

  -- The RTL can bring a bit cleared by the core logic's entry across one
  -- host edge ahead of core_alive, and DB_PENDING then shows a cancelled
  -- ring as answered for that edge. We hold the copy until the cut, which
  -- host software cannot tell apart as long as it reads RESET_FLAGS after
  -- DB_PENDING, in a later access.
  rule "acknowledge crosses"
    BUG != 3 & !host_side_reset() & !core_logic_reset() & ack_sync[i] != ack[i]
  ==>
  begin
    ack_sync[i] := ack[i];
  end;
end;

rule "acknowledge handshake completes"
  BUG = 3 & handshake_busy & !host_side_reset()
==>
begin
  ack_host[handshake_core] := !ack_host[handshake_core];
  handshake_busy := false;
  undefine handshake_core;
end;

-- Host firmware

-- A DB_REQ write waits on the port while core_accept or core_alive is low.
-- Request writes are ignored while the core reset flag is set, so a ring
-- made between a core reset and the host's next read of the flag is
-- dropped together with the older ones.
procedure ring(i : CoreId);
begin
  port_take();
  if !core_reset_flag then
    req[i] := !req[i];
  end;
  ringing[i] := true;
  acknowledged[i] := false;
end;

ruleset i : CoreId do
  rule "host rings"
    DOORBELLS & !host_logic_reset() & port_open()
    & !ringing[i] & req[i] = host_sees_ack(i)
  ==>
  begin
    ring(i);
  end;

  rule "host sees the acknowledge"
    !host_logic_reset() & ringing[i] & req[i] = host_sees_ack(i)
    & !core_reset_flag
  ==>
  begin
    assert acknowledged[i] "request seen complete before the core acknowledged";
    ringing[i] := false;
    undefine acknowledged[i];
  end;
end;

rule "host rings both cores"
  DOORBELLS & !host_logic_reset() & port_open()
  & forall i : CoreId do !ringing[i] & req[i] = host_sees_ack(i) end
==>
begin
  for i : CoreId do
    ring(i);
  end;
end;

rule "host sees a core reset"
  !host_logic_reset() & core_reset_flag & !reset_seen[HOST_CLK][CORE_CLK]
==>
begin
  for i : CoreId do
    ringing[i] := false;
    undefine acknowledged[i];
  end;
  core_reset_flag := false;
end;

-- Run control

-- The port holds a RUN write until the core domain has answered it, and
-- acknowledges it only while core_accept is high, because a reset may
-- follow an answer that comes after the ports stop.
ruleset value : boolean do
  rule "host writes RUN"
    RUN_WRITES & !host_logic_reset() & port_open() & !run_pending
  ==>
  begin
    port_take();
    run_pending := true;
    run_value := value;
  end;
end;

rule "RUN request raised"
  !host_logic_reset() & !reset_seen[HOST_CLK][CORE_CLK]
  & run_pending & !run_request & !run_ack_sync
==>
begin
  run_request := true;
end;

rule "RUN request crosses"
  !core_side_reset() & run_request_sync != run_request
==>
begin
  run_request_sync := run_request;
end;

rule "core takes the RUN request"
  !core_side_reset() & run_request_sync & !run_ack
==>
begin
  run_ack := true;
  run_bits := run_value;
end;

rule "core drops the RUN acknowledge"
  !core_logic_reset() & run_ack & !run_request_sync
==>
begin
  run_ack := false;
end;

rule "RUN acknowledge crosses"
  run_ack_sync != run_ack
==>
begin
  run_ack_sync := run_ack;
end;

rule "RUN write acknowledged"
  !host_logic_reset() & port_open() & run_pending & run_request & run_ack_sync
==>
begin
  assert !core_logic_reset() & run_bits = run_value
    "RUN write acknowledged without its run bits";
  run_pending := false;
  run_request := false;
  undefine run_value;
end;

-- AXI master and slave

ruleset n : BurstLength do
  rule "AW handshake"
    BRIDGE & !host_logic_reset() & master.write_state = MW_IDLE
    & running_sync & core_accept & slave.write_state = W_IDLE & !aw_fifo.valid
  ==>
  begin
    assert !host_side_reset() "write address accepted into a FIFO in reset";
    port_take();
    master.write_state := MW_DATA;
    master.write_length := n;
    master.write_sent := 0;
    master.write_tag := !master.write_tag;
    master.write_may_fail := false;

    aw_fifo.valid := true;
    aw_fifo.live := true;
    aw_fifo.length := n;
    aw_fifo.tag := master.write_tag;
    slave.write_state := W_DATA;
    slave.write_left := n;
    slave.write_cut := false;
  end;

  rule "AR handshake"
    BRIDGE & !host_logic_reset() & !master.reading
    & running_sync & core_accept & !slave.reading & !ar_fifo.valid
  ==>
  begin
    assert !host_side_reset() "read address accepted into a FIFO in reset";
    port_take();
    master.reading := true;
    master.read_length := n;
    master.read_received := 0;
    master.read_tag := !master.read_tag;
    master.read_may_fail := false;

    ar_fifo.valid := true;
    ar_fifo.live := true;
    ar_fifo.length := n;
    ar_fifo.tag := master.read_tag;
    slave.reading := true;
    slave.read_left := n;
    slave.read_cut := false;
  end;
end;

-- A beat taken after the core logic enters reset but before the slave
-- latches the cut is lost with the FIFO's host end. The latch follows
-- before core_alive rises, and the burst ends in SLVERR.
rule "W handshake"
  !host_logic_reset() & master.write_state = MW_DATA
  & slave.write_state = W_DATA
  & (slave.write_cut | w_fifo.count < W_DEPTH)
==>
var
  last : boolean;
begin
  last := (master.write_sent = master.write_length - 1);
  if !slave.write_cut & !host_side_reset() then
    w_fifo.entry[w_fifo.count].live := true;
    w_fifo.entry[w_fifo.count].last := last;
    w_fifo.entry[w_fifo.count].tag := master.write_tag;
    w_fifo.entry[w_fifo.count].beat := master.write_sent;
    w_fifo.count := w_fifo.count + 1;
  end;

  master.write_sent := master.write_sent + 1;
  slave.write_left := slave.write_left - 1;
  assert last = (slave.write_left = 0) "slave lost count of the write beats";
  if last then
    master.write_state := MW_WAIT_B;
    slave.write_state := W_RESPONSE;
  end;
end;

rule "B handshake"
  !host_logic_reset()
  & ((slave.write_state = W_RESPONSE & (slave.write_cut | b_fifo.valid))
     | (BUG = 2 & slave.write_state = W_DATA & slave.write_cut))
==>
var
  response : Response;
begin
  if slave.write_cut then
    response := SLVERR;
  else
    assert b_fifo.live "stale B replayed";
    assert b_fifo.tag = master.write_tag "B of another burst";
    response := OKAY;
    undefine b_fifo;
    b_fifo.valid := false;
    b_fifo.live := false;
  end;

  assert master.write_state != MW_IDLE "B without a write";
  assert master.write_state = MW_WAIT_B "B before WLAST";
  assert response = OKAY | master.write_may_fail "SLVERR without a core reset";

  master_write_done();
  slave.write_state := W_IDLE;
  undefine slave.write_left;
  undefine slave.write_cut;
end;

rule "R handshake"
  !host_logic_reset() & slave.reading & (slave.read_cut | r_fifo.count > 0)
==>
var
  beat : BeatEntry;
  response : Response;
  last : boolean;
begin
  last := (slave.read_left = 1);
  if slave.read_cut then
    response := SLVERR;
  else
    beat := r_fifo.entry[0];
    r_pop();
    response := OKAY;
    assert beat.live "stale R beat replayed";
    assert beat.last = last "RLAST from the FIFO disagrees with the count";
  end;

  assert master.reading "R beat without a read";
  assert response = OKAY | master.read_may_fail "SLVERR without a core reset";
  if response = OKAY then
    assert beat.tag = master.read_tag "R beat of another burst";
    assert beat.beat = master.read_received "R beats out of order";
  end;
  assert last = (master.read_received = master.read_length - 1)
    "RLAST on the wrong beat";

  master.read_received := master.read_received + 1;
  slave.read_left := slave.read_left - 1;
  if last then
    master_read_done();
    slave.reading := false;
    undefine slave.read_left;
    undefine slave.read_cut;
  end;
end;

rule "slave latches a cut"
  !host_logic_reset() & reset_seen[HOST_CLK][CORE_CLK]
  & ((slave.write_state != W_IDLE & !slave.write_cut)
     | (slave.reading & !slave.read_cut))
==>
begin
  if slave.write_state != W_IDLE then
    slave.write_cut := true;
  end;
  if slave.reading then
    slave.read_cut := true;
  end;
end;

-- Properties

ruleset i : CoreId do
  invariant "no pending request without a ring"
    ringing[i]
    | (req[i] = host_sees_ack(i) & (BUG = 3 | req_sync[i] = ack[i]));

  liveness "every ring is answered"
    !ringing[i] | resets_allowed;
end;

-- The engine is cleared at the core logic's entry, the W beats only at the cut.
invariant "every write beat has its address"
  w_fifo.count = 0 | engine.writing | aw_fifo.valid | core_logic_reset();

-- Scenarios that must stay reachable

cover "a cut write ends in SLVERR after its last beat"
  !BRIDGE | (slave.write_state = W_RESPONSE & slave.write_cut);

cover "a cut read ends in SLVERR beats"
  !BRIDGE | (slave.reading & slave.read_cut & slave.read_left = 1);

cover "an address waits for the core side to leave reset"
  !BRIDGE | (aw_fifo.valid & core_side_reset() & !core_logic_reset());

cover "a write burst is served after the ports stop"
  !BRIDGE | (engine.writing & !core_accept & !core_logic_reset());

cover "a W beat is taken after the core logic enters reset"
  !BRIDGE | (w_fifo.count > 0 & core_logic_reset()
             & !reset_seen[HOST_CLK][CORE_CLK]);

cover "a burst is still served after a pulse too short for a reset"
  !BRIDGE | (engine.writing & !core_accept & !reset_pin[CORE_CLK]);

cover "a RUN answer waits for core_accept"
  !RUN_WRITES | (run_pending & run_request & run_ack_sync & !core_accept
                 & !core_logic_reset());

cover "an acknowledge waits behind the host reset flag"
  !DOORBELLS | (queue[0].count > 0 & queue[0].kind[0] = BELL_ACK
                & host_reset_flag[0]);

cover "a ring is dropped behind the core reset flag"
  !DOORBELLS | (ringing[1] & core_reset_flag & req[1] = host_sees_ack(1)
                & !reset_seen[HOST_CLK][CORE_CLK]);

cover "both cores acknowledged before the host looks"
  !DOORBELLS | forall i : CoreId do
    ringing[i] & acknowledged[i] & req[i] = host_sees_ack(i) end;

liveness "every RUN write is acknowledged"
  !run_pending | resets_allowed;

liveness "every write gets its B"
  master.write_state = MW_IDLE | resets_allowed;

liveness "every read gets its last beat"
  !master.reading | resets_allowed;
