-- ============================================================================
-- rate_pipeline.m
-- Bank slice, write-back queue and rate engine, cycle by cycle
-- ============================================================================

-- Contexts A and B share bank 0 (rows 0 and 1), C is row 0 of bank 1. Data
-- values are ghost ages: a record age counts the events of the context since
-- the value was written, and a rate age counts the closes of the context
-- since the close that produced it. Ages saturate at their maximum.

-- The queue depth is 4 rather than 24 and the engine keeps 5 of its 15
-- stages: close register, close merge, divider, factor and the last stage.
-- With three contexts the queue can never overflow, so the reservation rule
-- is checked by counting entries against the depth.

const
  CONTEXTS      : 3;
  QUEUE_DEPTH   : 4;
  ENGINE_STAGES : 5;
  RATE_AGE_MAX  : 7;
  EVENT_AGE_MAX : 3;

type
  Context  : 0..CONTEXTS-1;
  Choice   : 0..CONTEXTS;   -- CONTEXTS means no operation
  Bank     : 0..1;
  Stage    : 1..ENGINE_STAGES;
  RateAge  : 0..RATE_AGE_MAX;
  EventAge : 0..EVENT_AGE_MAX;
  Count    : 0..ENGINE_STAGES+CONTEXTS+1;

  Operation : record
    valid   : boolean;
    context : Context;
  end;

  ReadData : record
    low_unknown  : boolean;
    low_age      : EventAge;
    high_unknown : boolean;
    high_age     : EventAge;
    rate_age     : RateAge;
  end;

  Forward : record
    valid    : boolean;
    context  : Context;
    low_age  : EventAge;
    high_age : EventAge;
    rate_age : RateAge;
  end;

  Close : record
    valid     : boolean;
    context   : Context;
    close_age : RateAge;
    rate_age  : RateAge;
  end;

  Result : record
    valid    : boolean;
    context  : Context;
    rate_age : RateAge;
  end;

  Entry : record
    valid    : boolean;
    rate_age : RateAge;
  end;

  Row : record
    low_age  : EventAge;
    high_age : EventAge;
    rate_age : RateAge;
  end;

var
  slice_read  : Operation;                     -- cycle 2, read address
  slice_write : Operation;                     -- cycle 3, read data and write
  read_data   : ReadData;                      -- registered read of slice_write
  forward     : array [Bank] of Forward;
  engine      : array [Stage] of Close;
  output      : Result;                        -- result leaving the engine
  queue       : array [Context] of Entry;      -- at most one entry a context
  memory      : array [Context] of Row;

-- ============================================================================
-- Functions
-- ============================================================================

function BankOf(context : Context) : Bank;
begin
  if context = CONTEXTS - 1 then
    return 1;
  end;
  return 0;
end;

function RateOlder(age : RateAge) : RateAge;
begin
  if age = RATE_AGE_MAX then
    return age;
  end;
  return age + 1;
end;

function EventOlder(age : EventAge) : EventAge;
begin
  if age = EVENT_AGE_MAX then
    return age;
  end;
  return age + 1;
end;

function QueueCount() : Count;
var
  count : Count;
begin
  count := 0;
  for context : Context do
    if queue[context].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The output register counts because its result has not yet taken an entry
function EngineCount() : Count;
var
  count : Count;
begin
  count := 0;
  for stage : Stage do
    if engine[stage].valid then
      count := count + 1;
    end;
  end;
  if output.valid then
    count := count + 1;
  end;
  return count;
end;

function InFlight(context : Context) : Count;
var
  count : Count;
begin
  count := 0;
  for stage : Stage do
    if engine[stage].valid & engine[stage].context = context then
      count := count + 1;
    end;
  end;
  return count;
end;

function Quiescent() : boolean;
begin
  return !slice_read.valid & !slice_write.valid & !output.valid &
         QueueCount() = 0 &
         forall stage : Stage do !engine[stage].valid end;
end;

-- ============================================================================
-- Ghost ages
-- ============================================================================

procedure AgeRecord(context : Context);
begin
  memory[context].low_age := EventOlder(memory[context].low_age);
  memory[context].high_age := EventOlder(memory[context].high_age);
  for bank : Bank do
    if forward[bank].valid & forward[bank].context = context then
      forward[bank].low_age := EventOlder(forward[bank].low_age);
      forward[bank].high_age := EventOlder(forward[bank].high_age);
    end;
  end;
end;

procedure AgeRate(context : Context);
begin
  memory[context].rate_age := RateOlder(memory[context].rate_age);
  if queue[context].valid then
    queue[context].rate_age := RateOlder(queue[context].rate_age);
  end;
  if output.valid & output.context = context then
    output.rate_age := RateOlder(output.rate_age);
  end;
  for bank : Bank do
    if forward[bank].valid & forward[bank].context = context then
      forward[bank].rate_age := RateOlder(forward[bank].rate_age);
    end;
  end;
  for stage : Stage do
    if engine[stage].valid & engine[stage].context = context then
      engine[stage].close_age := RateOlder(engine[stage].close_age);
      engine[stage].rate_age := RateOlder(engine[stage].rate_age);
    end;
  end;
  if slice_write.valid & slice_write.context = context then
    read_data.rate_age := RateOlder(read_data.rate_age);
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- The rule computes cycle k from the registers and applies edge k. The next
-- operation enters cycle 2 directly, because the ingress register only
-- delays it. The request asks a close for the event in cycle 3, and the pick
-- chooses between A and B when both can drain.
ruleset choice : Choice; request : boolean; pick : 0..1 do
  rule "core cycle"
    (request -> slice_write.valid) & (pick = 1 -> queue[0].valid & queue[1].valid)
  ==>
  var
    context      : Context;
    bank         : Bank;
    use_forward  : boolean;
    take_close   : boolean;
    elide        : boolean;
    merge        : boolean;
    high_written : array [Bank] of boolean;
    drained      : array [Bank] of Choice;
    candidate    : RateAge;
    written_rate : RateAge;
    new_forward  : Forward;
    new_read     : ReadData;
    new_close    : Close;
    new_output   : Result;
    leaving      : Result;
  begin
    high_written[0] := false;
    high_written[1] := false;
    take_close := false;
    merge := false;
    undefine new_forward;
    new_forward.valid := false;
    undefine new_close;
    new_close.valid := false;

    -- Cycle 3: forward select and record check
    if slice_write.valid then
      context := slice_write.context;
      bank := BankOf(context);
      use_forward := forward[bank].valid & forward[bank].context = context;
      if use_forward then
        assert forward[bank].low_age = 0 & forward[bank].high_age = 0
          "forwarded record is not the newest";
      else
        assert !read_data.low_unknown "low-word read data of a same-edge write used";
        assert !read_data.high_unknown "high-word read data of a same-edge write used";
        assert read_data.low_age = 0 & read_data.high_age = 0
          "record read data is not the newest";
      end;

      take_close := request & QueueCount() + EngineCount() < QUEUE_DEPTH;
      elide := slice_read.valid & slice_read.context = context;
      merge := !elide & queue[context].valid;
      high_written[bank] := !elide;

      AgeRecord(context);
      if take_close then
        AgeRate(context);
      end;

      -- Rate candidate by priority
      if output.valid & output.context = context then
        candidate := output.rate_age;
      elsif queue[context].valid then
        candidate := queue[context].rate_age;
      elsif use_forward then
        candidate := forward[bank].rate_age;
      else
        candidate := read_data.rate_age;
      end;

      if merge then
        written_rate := queue[context].rate_age;
      elsif use_forward then
        written_rate := forward[bank].rate_age;
      else
        written_rate := read_data.rate_age;
      end;

      new_forward.valid := true;
      new_forward.context := context;
      new_forward.low_age := 0;
      new_forward.high_age := 0;
      new_forward.rate_age := written_rate;

      if take_close then
        new_close.valid := true;
        new_close.context := context;
        new_close.close_age := 0;
        new_close.rate_age := candidate;
      end;
    end;

    -- Engine with result snoop and last-stage forward
    leaving := output;
    undefine new_output;
    new_output.valid := false;
    for stage : Stage do
      if engine[stage].valid & leaving.valid &
         engine[stage].context = leaving.context then
        engine[stage].rate_age := leaving.rate_age;
      end;
    end;
    if engine[ENGINE_STAGES].valid then
      assert engine[ENGINE_STAGES].rate_age = engine[ENGINE_STAGES].close_age + 1
        "close did not start from the newest rate";
      new_output.valid := true;
      new_output.context := engine[ENGINE_STAGES].context;
      new_output.rate_age := engine[ENGINE_STAGES].close_age;
    end;
    for stage := ENGINE_STAGES to 2 by -1 do
      engine[stage] := engine[stage - 1];
    end;
    engine[1] := new_close;
    output := new_output;

    -- Drain into a bank whose high word is free and not read on this edge
    for drain_bank : Bank do
      drained[drain_bank] := CONTEXTS;
      if !high_written[drain_bank] then
        for entry : Context do
          if queue[entry].valid & BankOf(entry) = drain_bank &
             !(slice_read.valid & slice_read.context = entry) &
             (drained[drain_bank] = CONTEXTS | entry = pick) then
            drained[drain_bank] := entry;
          end;
        end;
      end;
      if drained[drain_bank] != CONTEXTS then
        assert queue[drained[drain_bank]].rate_age <=
               memory[drained[drain_bank]].rate_age
          "drain overwrites a newer rate";
        memory[drained[drain_bank]].rate_age := queue[drained[drain_bank]].rate_age;
        undefine queue[drained[drain_bank]];
        queue[drained[drain_bank]].valid := false;
      end;
    end;

    -- Read on edge k, unknown where the same row is written
    undefine new_read;
    if slice_read.valid then
      new_read.low_unknown := false;
      new_read.high_unknown := drained[BankOf(slice_read.context)] = slice_read.context;
      if slice_write.valid then
        if slice_write.context = slice_read.context then
          new_read.low_unknown := true;
          new_read.high_unknown := new_read.high_unknown | high_written[bank];
        end;
      end;
      new_read.low_age := memory[slice_read.context].low_age;
      new_read.high_age := memory[slice_read.context].high_age;
      new_read.rate_age := memory[slice_read.context].rate_age;
    end;

    -- Writes on edge k
    if slice_write.valid then
      memory[context].low_age := 0;
      if !elide then
        memory[context].high_age := 0;
      end;
      if merge then
        assert written_rate <= memory[context].rate_age
          "merge overwrites a newer rate";
        memory[context].rate_age := written_rate;
        undefine queue[context];
        queue[context].valid := false;
      end;
    end;

    -- Result enters the queue after any entry of its context has left
    if leaving.valid then
      if queue[leaving.context].valid then
        assert leaving.rate_age < queue[leaving.context].rate_age
          "older result replaces a queued rate";
      else
        assert QueueCount() < QUEUE_DEPTH "queue full, rate result lost";
        queue[leaving.context].valid := true;
      end;
      queue[leaving.context].rate_age := leaving.rate_age;
    end;

    -- Forwarding registers hold for one cycle only
    for forward_bank : Bank do
      undefine forward[forward_bank];
      forward[forward_bank].valid := false;
    end;
    if slice_write.valid then
      forward[bank] := new_forward;
    end;

    -- Slice advance
    slice_write := slice_read;
    read_data := new_read;
    if choice = CONTEXTS then
      undefine slice_read;
      slice_read.valid := false;
    else
      slice_read.valid := true;
      slice_read.context := choice;
    end;
  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate "after sweep"
begin
  undefine slice_read;
  slice_read.valid := false;
  undefine slice_write;
  slice_write.valid := false;
  undefine read_data;
  for bank : Bank do
    undefine forward[bank];
    forward[bank].valid := false;
  end;
  for stage : Stage do
    undefine engine[stage];
    engine[stage].valid := false;
  end;
  undefine output;
  output.valid := false;
  for context : Context do
    undefine queue[context];
    queue[context].valid := false;
    memory[context].low_age := 0;
    memory[context].high_age := 0;
    memory[context].rate_age := 0;
  end;
end;

invariant "every result has a reserved entry"
  QueueCount() + EngineCount() <= QUEUE_DEPTH;

invariant "newest result is in the output, the queue or the macro"
  forall context : Context do
    (output.valid & output.context = context &
     output.rate_age = InFlight(context)) |
    (queue[context].valid & queue[context].rate_age = InFlight(context)) |
    memory[context].rate_age = InFlight(context)
  end;

invariant "idle pipeline leaves the newest rate in the macro"
  Quiescent() ->
  forall context : Context do
    memory[context].rate_age = 0
  end;

liveness "queue and engine drain"
  Quiescent();
