-- Shared-memory access pipeline of one packet core, cycle by cycle

const
  -- 0 is the design. The others are broken on purpose so that each check
  -- can be seen to fail.
  --   1  the return register bypass ignores the context
  --   2  no stall of a data RAM load that meets a return on write port 2
  --   3  the W register bypass ignores the context
  BUG : 0;

  CONTEXTS : 2;
  REGISTERS : 2;
  QUEUE_DEPTH : 2;
  SLOT_PERIOD : 5;

type
  Context : 0..CONTEXTS-1;
  Register : 0..REGISTERS-1;
  Value : 0..1;
  Phase : 0..SLOT_PERIOD-1;

  -- LOAD and STORE go to the shm_ port, DRAM_LOAD to the data RAM
  Kind : enum { LOAD, STORE, ALU, MOVE, DRAM_LOAD, WAIT, NOP };

  -- ALU reads and writes reg, MOVE reads the other register and writes
  -- reg, STORE reads reg and the loads write it
  Instruction : record
    valid : boolean;
    ctx : Context;
    kind : Kind;
    reg : Register;
  end;

  Write : record
    valid : boolean;
    ctx : Context;
    reg : Register;
    value : Value;
  end;

  Request : record
    kind : Kind;
    ctx : Context;
    reg : Register;
    value : Value;
  end;

var
  phase : Phase;
  fetch_ctx : Context;
  ready : boolean;
  x : Instruction;

  rf : array [Context] of array [Register] of Value;
  pending : array [Context] of array [Register] of boolean;

  w_reg : Write;
  dram_read : Write;
  load_reg : Write;

  queue : array [0..QUEUE_DEPTH-1] of Request;
  queue_count : 0..QUEUE_DEPTH;

  -- a granted load from the slot until the end of its return cycle, in
  -- the partition return register while phase is 0
  in_flight : Write;

  -- sequential semantics of each context (ghost)
  arch : array [Context] of array [Register] of Value;

-- Decode

function reads(i : Instruction; r : Register) : boolean;
begin
  return i.valid
         & (((i.kind = ALU | i.kind = STORE) & i.reg = r)
            | (i.kind = MOVE & i.reg != r));
end;

function writes(i : Instruction; r : Register) : boolean;
begin
  return i.valid & i.kind != STORE & i.kind != WAIT & i.kind != NOP
         & i.reg = r;
end;

function matches(w : Write; c : Context; r : Register) : boolean;
begin
  return w.valid & w.ctx = c & w.reg = r;
end;

function returning() : boolean;
begin
  return phase = 0 & in_flight.valid;
end;

-- Stalls in X

function stalled() : boolean;
begin
  if !x.valid then
    return false;
  end;

  for r : Register do
    if (reads(x, r) | writes(x, r)) & pending[x.ctx][r] then
      return true;
    end;
    if reads(x, r) & matches(dram_read, x.ctx, r) then
      return true;
    end;
  end;

  if (x.kind = LOAD | x.kind = STORE) & queue_count = QUEUE_DEPTH then
    return true;
  end;

  -- the load register of a data RAM load is written two cycles after X,
  -- which must not be the cycle of a shared-memory return
  if BUG != 2 & x.kind = DRAM_LOAD
     & phase = SLOT_PERIOD - 2 & in_flight.valid then
    return true;
  end;

  return false;
end;

-- Register read in X

function operand(c : Context; r : Register) : Value;
begin
  if w_reg.valid & w_reg.reg = r & (w_reg.ctx = c | BUG = 3) then
    return w_reg.value;
  end;
  if matches(load_reg, c, r) then
    return load_reg.value;
  end;
  if returning() & in_flight.reg = r & (in_flight.ctx = c | BUG = 1) then
    return in_flight.value;
  end;
  return rf[c][r];
end;

-- Start at every slot phase

ruleset start : Phase do
  startstate "reset"
  begin
    phase := start;
    fetch_ctx := 0;
    ready := false;
    undefine x;
    x.valid := false;
    for c : Context do
      for r : Register do
        rf[c][r] := 0;
        arch[c][r] := 0;
        pending[c][r] := false;
      end;
    end;
    undefine w_reg;
    w_reg.valid := false;
    undefine dram_read;
    dram_read.valid := false;
    undefine load_reg;
    load_reg.valid := false;
    undefine queue;
    queue_count := 0;
    undefine in_flight;
    in_flight.valid := false;
  end;
end;

-- One core clock cycle. The parameters are the next instruction fetched
-- and whether the event of context 1 fires. Every load returns the
-- inverse of the value that its register holds in sequential order, so
-- a stale or foreign value differs from the expected one in some run
-- without branching on data.

ruleset kind : Kind; reg : Register; event : boolean do
  rule "cycle"
    (event -> !ready)
    & (event -> !(x.valid & x.kind = WAIT))
    & ((stalled() | (x.valid & x.kind = WAIT)) -> (kind = NOP & reg = 0))
    & ((kind = NOP | kind = WAIT) -> reg = 0)
    & (kind = WAIT -> fetch_ctx = 1)
  ==>
  var
    stall : boolean;
    executed : boolean;
    operand_value : Value;
    loaded : Value;
    next_w : Write;
    next_dram : Write;
    head : Request;
    was_ready : boolean;
  begin
    stall := stalled();
    executed := x.valid & !stall;
    was_ready := ready;
    undefine next_w;
    next_w.valid := false;
    undefine next_dram;
    next_dram.valid := false;

    -- execute
    if executed then
      switch x.kind
      case ALU:
        operand_value := operand(x.ctx, x.reg);
        assert operand_value = arch[x.ctx][x.reg]
          "X read a wrong register value";
        next_w.valid := true;
        next_w.ctx := x.ctx;
        next_w.reg := x.reg;
        next_w.value := 1 - operand_value;
        arch[x.ctx][x.reg] := 1 - arch[x.ctx][x.reg];

      case MOVE:
        operand_value := operand(x.ctx, 1 - x.reg);
        assert operand_value = arch[x.ctx][1 - x.reg]
          "X read a wrong register value";
        next_w.valid := true;
        next_w.ctx := x.ctx;
        next_w.reg := x.reg;
        next_w.value := 1 - operand_value;
        arch[x.ctx][x.reg] := 1 - arch[x.ctx][1 - x.reg];

      case STORE:
        operand_value := operand(x.ctx, x.reg);
        assert operand_value = arch[x.ctx][x.reg]
          "store took a wrong register value";

      case LOAD:
        loaded := 1 - arch[x.ctx][x.reg];
        pending[x.ctx][x.reg] := true;
        arch[x.ctx][x.reg] := loaded;

      case DRAM_LOAD:
        next_dram.valid := true;
        next_dram.ctx := x.ctx;
        next_dram.reg := x.reg;
        next_dram.value := 1 - arch[x.ctx][x.reg];
        arch[x.ctx][x.reg] := next_dram.value;

      case WAIT:
        ready := false;

      case NOP:
      end;
    end;

    -- register file, port 2 then port 1
    assert !(load_reg.valid & returning()) "two writes on register file port 2";
    if load_reg.valid then
      rf[load_reg.ctx][load_reg.reg] := load_reg.value;
    end;
    if returning() then
      rf[in_flight.ctx][in_flight.reg] := in_flight.value;
    end;
    if w_reg.valid then
      rf[w_reg.ctx][w_reg.reg] := w_reg.value;
    end;
    load_reg := dram_read;
    dram_read := next_dram;
    w_reg := next_w;

    -- shared-memory pipeline
    if phase = SLOT_PERIOD - 1 & in_flight.valid then
      assert pending[in_flight.ctx][in_flight.reg] "load returned twice";
      pending[in_flight.ctx][in_flight.reg] := false;
    end;
    if phase = 0 then
      undefine in_flight;
      in_flight.valid := false;
      if queue_count > 0 then
        head := queue[0];
        for k : 0..QUEUE_DEPTH-2 do
          if k + 1 < queue_count then
            queue[k] := queue[k+1];
          else
            undefine queue[k];
          end;
        end;
        undefine queue[QUEUE_DEPTH-1];
        queue_count := queue_count - 1;
        if head.kind = LOAD then
          in_flight.valid := true;
          in_flight.ctx := head.ctx;
          in_flight.reg := head.reg;
          in_flight.value := head.value;
        end;
      end;
    end;
    if executed & (x.kind = LOAD | x.kind = STORE) then
      assert queue_count < QUEUE_DEPTH "request queue overflow";
      queue[queue_count].kind := x.kind;
      if x.kind = LOAD then
        queue[queue_count].ctx := x.ctx;
        queue[queue_count].reg := x.reg;
        queue[queue_count].value := loaded;
      end;
      queue_count := queue_count + 1;
    end;

    -- events and fetch
    if event then
      ready := true;
    end;
    if stall then
      -- X and F hold
    elsif executed & x.kind = WAIT then
      -- ctx.wait drops the instruction fetched behind it
      undefine x;
      x.valid := false;
      fetch_ctx := 0;
    else
      x.valid := true;
      x.ctx := fetch_ctx;
      x.kind := kind;
      if kind = NOP | kind = WAIT then
        undefine x.reg;
      else
        x.reg := reg;
      end;
      -- the registered ready set picks the next context, and the
      -- instruction already fetched for the old one goes on to X
      if was_ready then
        fetch_ctx := 1;
      else
        fetch_ctx := 0;
      end;
    end;

    phase := (phase + 1) % SLOT_PERIOD;
  end;
end;

-- Properties

function outstanding_loads() : 0..QUEUE_DEPTH+1;
var
  n : 0..QUEUE_DEPTH+1;
begin
  n := 0;
  for k : 0..QUEUE_DEPTH-1 do
    if k < queue_count & queue[k].kind = LOAD then
      n := n + 1;
    end;
  end;
  if in_flight.valid & phase != 0 then
    n := n + 1;
  end;
  return n;
end;

function pending_count() : 0..CONTEXTS*REGISTERS;
var
  n : 0..CONTEXTS*REGISTERS;
begin
  n := 0;
  for c : Context do
    for r : Register do
      if pending[c][r] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "one pending bit for every load on its way"
  pending_count() = outstanding_loads();

ruleset c : Context; r : Register do
  invariant "register file is architectural when no write is on its way"
    pending[c][r] | matches(w_reg, c, r) | matches(dram_read, c, r)
    | matches(load_reg, c, r) | matches(in_flight, c, r)
    | rf[c][r] = arch[c][r];
end;

liveness "every load returns and X moves on"
  !stalled()
  & forall c : Context do forall r : Register do !pending[c][r] end end;

-- Scenarios that must stay reachable

cover "context 0 reads the register that context 1's return holds"
  returning() & in_flight.ctx = 1 & x.valid & x.ctx = 0
  & reads(x, in_flight.reg) & !stalled();

cover "a data RAM load waits for a return on port 2"
  x.valid & x.kind = DRAM_LOAD & phase = SLOT_PERIOD - 2 & in_flight.valid;

cover "the next instruction takes a return through the bypass"
  returning() & x.valid & x.ctx = in_flight.ctx
  & reads(x, in_flight.reg) & !stalled();

cover "a store waits for a full queue"
  x.valid & x.kind = STORE & queue_count = QUEUE_DEPTH;

cover "the old context's last instruction runs after the switch"
  x.valid & x.ctx = 0 & fetch_ctx = 1;

cover "a return lands in the bank of a context that is not running"
  returning() & x.valid & x.ctx != in_flight.ctx;

cover "the W register feeds the other context"
  w_reg.valid & x.valid & w_reg.ctx != x.ctx & reads(x, w_reg.reg);
