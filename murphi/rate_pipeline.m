-- ============================================================================
-- rate_pipeline.m
-- Bank slice, write-back queue, rate engine and replay, cycle by cycle
-- ============================================================================

-- Contexts A and B share bank 0 (rows 0 and 1), C is row 0 of bank 1. Data
-- values are ghost ages: a record age counts the writes of the context since
-- the value was written, and a rate age counts the closes of the context
-- since the close that produced it. Ages saturate at their maximum. Only a
-- record age of zero is ever checked, so record ages saturate at 1.

-- The engine keeps 4 of its 15 stages: close register, close merge, one
-- divider stage and the last stage. With the output register at most 5
-- closes are in flight. A queue depth of 6 keeps one entry above them, as
-- the design keeps eight, so a full claim always has a queued entry.

-- The pending flag is kept per context rather than in the record words,
-- because the age checks already prove that every operation in cycle 3 sees
-- its context's newest record. The deferred list holds 1 of the design's 8
-- entries, so a second pending context overflows it.

const
  CONTEXTS      : 3;
  QUEUE_DEPTH   : 6;
  ENGINE_STAGES : 4;
  RATE_AGE_MAX  : 7;
  EVENT_AGE_MAX : 1;
  LIST_LENGTH   : 1;
  UNIT_CYCLES   : 3;
  LIST_BOUND    : 5;
  WAIT_BOUND    : 14;

type
  Context  : 0..CONTEXTS-1;
  Choice   : 0..CONTEXTS;   -- CONTEXTS means no operation
  Bank     : 0..1;
  Stage    : 1..ENGINE_STAGES;
  RateAge  : 0..RATE_AGE_MAX;
  EventAge : 0..EVENT_AGE_MAX;
  Count    : 0..QUEUE_DEPTH+ENGINE_STAGES+CONTEXTS+1;
  Pending  : 0..CONTEXTS;
  Slot     : 0..LIST_LENGTH-1;
  Fill     : 0..LIST_LENGTH;
  Phase    : enum { IDLE, REPLAY_SLOT, SPACING };
  Wait     : 0..WAIT_BOUND+1;

  Operation : record
    valid   : boolean;
    replay  : boolean;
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
  slice_read    : Operation;                   -- cycle 2, read address
  slice_write   : Operation;                   -- cycle 3, read data and write
  read_data     : ReadData;                    -- registered read of slice_write
  forward       : array [Bank] of Forward;
  engine        : array [Stage] of Close;
  output        : Result;                      -- result leaving the engine
  queue         : array [Context] of Entry;    -- at most one entry a context
  memory        : array [Context] of Row;
  pending       : array [Context] of boolean;  -- close_pending of the record
  pending_count : array [Bank] of Pending;
  deferred      : array [Slot] of Choice;      -- deferred list, head first
  overflow      : boolean;
  walk          : Context;
  phase         : Phase;
  unit_context  : Context;
  watching      : boolean;                     -- ghost: a deferral is being timed
  watched       : Context;
  wait          : Wait;                        -- ghost: cycles since that deferral
  limit         : Wait;                        -- ghost: bound on that wait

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

-- Context numbers of the design are {row, bank}: A is 0, C is 1 and B is 4
function WalkNext(context : Context) : Context;
begin
  switch context
  case 0: return 2;
  case 2: return 1;
  else    return 0;
  end;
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

function PendingIn(bank : Bank) : Count;
var
  count : Count;
begin
  count := 0;
  for context : Context do
    if pending[context] & BankOf(context) = bank then
      count := count + 1;
    end;
  end;
  return count;
end;

function PendingTotal() : Count;
begin
  return pending_count[0] + pending_count[1];
end;

function ListFill() : Fill;
var
  fill : Fill;
begin
  fill := 0;
  for slot : Slot do
    if deferred[slot] != CONTEXTS then
      fill := fill + 1;
    end;
  end;
  return fill;
end;

function InList(context : Context) : boolean;
begin
  return exists slot : Slot do deferred[slot] = context end;
end;

-- Bound on the wait of a pending context: its list place, else the walk
function WaitLimit(context : Context) : Wait;
begin
  for slot : Slot do
    if deferred[slot] = context then
      return LIST_BOUND + UNIT_CYCLES * slot;
    end;
  end;
  if phase = REPLAY_SLOT & unit_context = context then
    return LIST_BOUND;
  end;
  return WAIT_BOUND;
end;

function Quiescent() : boolean;
begin
  return !slice_read.valid & !slice_write.valid & !output.valid &
         QueueCount() = 0 & PendingTotal() = 0 & phase = IDLE &
         ListFill() = 0 & !overflow &
         forall stage : Stage do !engine[stage].valid end;
end;

-- ============================================================================
-- Ghost ages
-- ============================================================================

procedure AgeRecord(context : Context; low : boolean; high : boolean);
begin
  if low then
    memory[context].low_age := EventOlder(memory[context].low_age);
  end;
  if high then
    memory[context].high_age := EventOlder(memory[context].high_age);
  end;
  for bank : Bank do
    if forward[bank].valid & forward[bank].context = context then
      if low then
        forward[bank].low_age := EventOlder(forward[bank].low_age);
      end;
      if high then
        forward[bank].high_age := EventOlder(forward[bank].high_age);
      end;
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
-- delays it. The request asks a close for an event in cycle 3, and the pick
-- chooses between A and B when both can drain. While a replay unit runs, the
-- rule itself fills the slot, so only the choice of no operation fires. The
-- watch starts timing a deferral of this cycle when no other one is timed.
ruleset choice : Choice; request : boolean; pick : 0..1; watch : boolean do
  rule "core cycle"
    (request -> slice_write.valid & !slice_write.replay) &
    (pick = 1 -> queue[0].valid & queue[1].valid) &
    (watch -> !watching & request & !pending[slice_write.context] &
              QueueCount() + EngineCount() = QUEUE_DEPTH) &
    ((phase = REPLAY_SLOT | (phase = IDLE & (ListFill() > 0 | overflow))) ->
     choice = CONTEXTS)
  ==>
  var
    context        : Context;
    bank           : Bank;
    use_forward    : boolean;
    wants_close    : boolean;
    take_close     : boolean;
    elide          : boolean;
    merge          : boolean;
    low_written    : boolean;
    replaced       : boolean;
    leaves         : Count;
    claims         : Count;
    high_written   : array [Bank] of boolean;
    drained        : array [Bank] of Choice;
    candidate      : RateAge;
    written_rate   : RateAge;
    new_forward    : Forward;
    new_read       : ReadData;
    new_close      : Close;
    new_output     : Result;
    leaving        : Result;
    count_before   : array [Bank] of Pending;
    fill_before    : Fill;
    overflow_before: boolean;
    append         : Choice;
    timed          : boolean;
    start_unit     : boolean;
    next_unit      : Context;
  begin
    high_written[0] := false;
    high_written[1] := false;
    take_close := false;
    wants_close := false;
    merge := false;
    elide := false;
    low_written := false;
    undefine new_forward;
    new_forward.valid := false;
    undefine new_close;
    new_close.valid := false;
    claims := QueueCount() + EngineCount();
    count_before := pending_count;
    fill_before := ListFill();
    overflow_before := overflow;
    append := CONTEXTS;
    timed := false;

    -- Cycle 3: forward select, record check and write choice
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

      if slice_write.replay then
        wants_close := pending[context];
      else
        wants_close := request;
      end;
      -- A replay operation always writes its high word
      elide := slice_read.valid & slice_read.context = context & !slice_write.replay;
      merge := !elide & queue[context].valid;
      high_written[bank] := !elide;
    end;

    -- Drains of this edge into a bank whose high word is free and not read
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
    end;

    -- Claims that end at this edge count toward the room
    leaves := 0;
    if merge then
      leaves := leaves + 1;
    end;
    for drain_bank : Bank do
      if drained[drain_bank] != CONTEXTS then
        leaves := leaves + 1;
      end;
    end;
    replaced := output.valid & queue[output.context].valid &
                !(merge & output.context = context) &
                drained[BankOf(output.context)] != output.context;

    if slice_write.valid then
      take_close := wants_close &
                    (claims <= QUEUE_DEPTH - 1 | leaves >= 1 | replaced);
      if slice_write.replay then
        assert take_close | !wants_close "replay close found no room";
      end;
      if wants_close & !take_close then
        assert forall entry : Context do
                 !queue[entry].valid | BankOf(entry) = bank |
                 (slice_read.valid & slice_read.context = entry)
               end
          "close deferred while another bank could drain";
      end;
      low_written := !slice_write.replay | take_close;

      AgeRecord(context, low_written, true);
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

      -- Pending flag and its count
      if take_close & pending[context] then
        pending[context] := false;
        pending_count[bank] := pending_count[bank] - 1;
      elsif wants_close & !take_close & !pending[context] then
        pending[context] := true;
        pending_count[bank] := pending_count[bank] + 1;
        if !overflow_before & !InList(context) then
          if fill_before < LIST_LENGTH then
            append := context;
          else
            overflow := true;
          end;
        end;
        if watch then
          watching := true;
          watched := context;
          wait := 0;
          timed := true;
        end;
      end;
      if PendingTotal() = 0 then
        overflow := false;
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

    -- Drains
    for drain_bank : Bank do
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
          new_read.low_unknown := low_written;
          new_read.high_unknown := new_read.high_unknown | high_written[bank];
        end;
      end;
      new_read.low_age := memory[slice_read.context].low_age;
      new_read.high_age := memory[slice_read.context].high_age;
      new_read.rate_age := memory[slice_read.context].rate_age;
    end;

    -- Writes on edge k
    if slice_write.valid then
      if low_written then
        memory[context].low_age := 0;
      end;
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

    -- Replay unit: an empty slot, a replay slot and one free slot
    start_unit := phase = IDLE & (fill_before > 0 | overflow_before);
    slice_write := slice_read;
    read_data := new_read;
    undefine slice_read;
    slice_read.valid := false;
    if phase = REPLAY_SLOT then
      slice_read.valid := true;
      slice_read.replay := true;
      slice_read.context := unit_context;
    elsif choice != CONTEXTS then
      slice_read.valid := true;
      slice_read.replay := false;
      slice_read.context := choice;
    end;

    -- The unit's first slot is the empty one entering now
    switch phase
    case REPLAY_SLOT:
      phase := SPACING;
      undefine unit_context;
    case SPACING:
      phase := IDLE;
    else
      if start_unit then
        if fill_before > 0 then
          unit_context := deferred[0];
          for slot : Slot do
            if slot < LIST_LENGTH - 1 then
              deferred[slot] := deferred[slot + 1];
            end;
          end;
          deferred[LIST_LENGTH - 1] := CONTEXTS;
        else
          next_unit := walk;
          while count_before[BankOf(next_unit)] = 0 do
            next_unit := WalkNext(next_unit);
          end;
          unit_context := next_unit;
          walk := WalkNext(next_unit);
        end;
        phase := REPLAY_SLOT;
      end;
    end;

    -- The append sees the list after this edge's unit has taken its head
    if append != CONTEXTS then
      deferred[ListFill()] := append;
    end;
    if timed then
      limit := WaitLimit(watched);
    end;

    -- Ghost wait of the timed deferral
    if watching then
      if pending[watched] then
        if wait <= WAIT_BOUND then
          wait := wait + 1;
        end;
      else
        watching := false;
        undefine watched;
        wait := 0;
        limit := 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

-- The start states also hold any set of pending closes with a deferred list
-- and overflow flag that cover it and any walk pointer, and may time one of
-- them. They stand for earlier traffic that the reduced model cannot build
-- up, since a unit starts right after each deferral. They make the walk meet
-- several pending closes and units replay contexts whose close is no longer
-- pending. A set that no earlier traffic can leave starts as after the sweep.
ruleset start_pending : 0..7; start_head : Choice; start_overflow : boolean;
        start_walk : Context; start_watch : Choice do
  startstate "after sweep"
  var
    bit        : 0..7;
    consistent : boolean;
  begin
    undefine slice_read;
    slice_read.valid := false;
    undefine slice_write;
    slice_write.valid := false;
    undefine read_data;
    for bank : Bank do
      undefine forward[bank];
      forward[bank].valid := false;
      pending_count[bank] := 0;
    end;
    for stage : Stage do
      undefine engine[stage];
      engine[stage].valid := false;
    end;
    undefine output;
    output.valid := false;
    deferred[0] := start_head;
    overflow := start_overflow;
    bit := 1;
    for context : Context do
      undefine queue[context];
      queue[context].valid := false;
      memory[context].low_age := 0;
      memory[context].high_age := 0;
      memory[context].rate_age := 0;
      pending[context] := (start_pending / bit) % 2 = 1;
      if pending[context] then
        pending_count[BankOf(context)] := pending_count[BankOf(context)] + 1;
      end;
      if context < CONTEXTS - 1 then
        bit := bit * 2;
      end;
    end;

    consistent := (start_overflow -> start_pending != 0) &
                  (!start_overflow ->
                   forall context : Context do
                     pending[context] -> InList(context)
                   end);
    if !consistent then
      for context : Context do
        pending[context] := false;
      end;
      for bank : Bank do
        pending_count[bank] := 0;
      end;
      for slot : Slot do
        deferred[slot] := CONTEXTS;
      end;
      overflow := false;
    end;

    walk := 0;
    if consistent then
      walk := start_walk;
    end;
    phase := IDLE;
    undefine unit_context;
    watching := false;
    undefine watched;
    wait := 0;
    limit := 0;
    if start_watch != CONTEXTS then
      if pending[start_watch] then
        watching := true;
        watched := start_watch;
        limit := WaitLimit(start_watch);
      end;
    end;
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

invariant "pending count matches the records"
  forall bank : Bank do
    pending_count[bank] = PendingIn(bank)
  end;

invariant "deferred close taken within the bound"
  wait <= limit;

invariant "overflow only while a close is pending"
  overflow -> PendingTotal() > 0;

invariant "without overflow every pending close is listed or replayed"
  !overflow ->
  forall context : Context do
    pending[context] ->
      InList(context) |
      (phase = REPLAY_SLOT & unit_context = context) |
      (slice_read.valid & slice_read.replay & slice_read.context = context) |
      (slice_write.valid & slice_write.replay & slice_write.context = context)
  end;

liveness "queue, engine and replays drain"
  Quiescent();
