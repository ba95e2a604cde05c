-- ============================================================================
-- ack_filter.m
-- Ingress filter against out-of-order, duplicated and late acknowledgments
-- ============================================================================

-- The sequence space and bitmap are scaled down from 16 and 16 bits to 6 and
-- 4 bits. The half-space rule scales with them, so a difference d of 5 to 31
-- moves the window and 32 to 63 is a duplicate.

const
  SEQ_SPACE : 64;
  HALF      : 32;
  MAP_BITS  : 4;
  REORDER   : 32;   -- oldest acknowledgment age, in sequences sent after it
  AHEAD     : 32;   -- sequences the sender may run ahead of cum_ack

type
  Seq     : 0..SEQ_SPACE-1;
  Lag     : 0..SEQ_SPACE-1;
  Age     : 1..REORDER;
  MapBit  : 0..MAP_BITS-1;
  Outcome : enum { COUNTED, DUPLICATE };
  Packet  : enum { UNSENT, OPEN, RESOLVED };

var
  next_seq : Seq;
  packets  : array [Age] of Packet;
  valid    : boolean;
  cum_ack  : Seq;
  bitmap   : array [MapBit] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function SeqOfAge(age : Age) : Seq;
begin
  return (next_seq + SEQ_SPACE - age) % SEQ_SPACE;
end;

-- Packets whose age exceeds the lag lie below the base
function BaseLag() : Lag;
begin
  return (next_seq + SEQ_SPACE - cum_ack) % SEQ_SPACE;
end;

procedure ClearBitmap();
begin
  for i : MapBit do
    bitmap[i] := false;
  end;
end;

procedure ShiftBitmap(count : 0..MAP_BITS+1);
begin
  for i : MapBit do
    if i + count < MAP_BITS then
      bitmap[i] := bitmap[i + count];
    else
      bitmap[i] := false;
    end;
  end;
end;

-- ============================================================================
-- Filter rule table
-- ============================================================================

procedure Filter(seq : Seq; var outcome : Outcome);
var
  distance : 0..SEQ_SPACE-1;
  ones     : 0..MAP_BITS;
begin
  if !valid then
    outcome := COUNTED;
    cum_ack := (seq + 1) % SEQ_SPACE;
    ClearBitmap();
    valid := true;
    return;
  end;

  distance := (seq + SEQ_SPACE - cum_ack) % SEQ_SPACE;

  if distance = 0 then
    outcome := COUNTED;
    ones := 0;
    while ones < MAP_BITS & bitmap[ones] do
      ones := ones + 1;
    end;
    cum_ack := (cum_ack + 1 + ones) % SEQ_SPACE;
    ShiftBitmap(1 + ones);
  elsif distance >= 1 & distance <= MAP_BITS & !bitmap[distance - 1] then
    outcome := COUNTED;
    bitmap[distance - 1] := true;
  elsif distance >= 1 & distance <= MAP_BITS & bitmap[distance - 1] then
    outcome := DUPLICATE;
  elsif distance > MAP_BITS & distance < HALF then
    outcome := COUNTED;
    cum_ack := (seq + 1) % SEQ_SPACE;
    ClearBitmap();
  elsif distance >= HALF then
    outcome := DUPLICATE;
  else
    error "acknowledgment matches no filter row";
  end;
end;

-- ============================================================================
-- Sender and network
-- ============================================================================

-- The oldest packet leaves the window, so its acknowledgments are lost
rule "send next packet"
  !valid | BaseLag() < AHEAD
==>
begin
  for age := REORDER to 2 by -1 do
    packets[age] := packets[age - 1];
  end;
  packets[1] := OPEN;
  next_seq := (next_seq + 1) % SEQ_SPACE;
end;

-- Any packet in the window can be acknowledged, again and in any order
ruleset age : Age do
  rule "deliver acknowledgment"
    packets[age] != UNSENT
  ==>
  var
    outcome : Outcome;
    old_lag : Lag;
    new_lag : Lag;
  begin
    if valid then
      old_lag := BaseLag();
    else
      old_lag := SEQ_SPACE - 1;
    end;

    Filter(SeqOfAge(age), outcome);

    if outcome = COUNTED then
      assert packets[age] = OPEN "packet counted twice or after it was given up";
      packets[age] := RESOLVED;
    else
      assert packets[age] = RESOLVED "acknowledgment of an open packet dropped";
    end;

    new_lag := BaseLag();
    assert new_lag <= old_lag "base moved backwards";
    assert new_lag <= AHEAD "base passed the sender";

    -- Give up the packets that the base has passed
    for older : Age do
      if older > new_lag & packets[older] = OPEN then
        packets[older] := RESOLVED;
      end;
    end;
  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate "after sweep"
begin
  next_seq := 0;
  for age : Age do
    packets[age] := UNSENT;
  end;
  valid := false;
  undefine cum_ack;
  undefine bitmap;
end;

-- Only packets counted above the base may appear in the bitmap
invariant "bitmap holds exactly the counted packets above the base"
  valid ->
  forall age : Age do
    (age <= BaseLag() & packets[age] != UNSENT) ->
    ((BaseLag() - age = 0 -> packets[age] = OPEN) &
     ((BaseLag() - age >= 1 & BaseLag() - age <= MAP_BITS) ->
      (bitmap[BaseLag() - age - 1] = (packets[age] = RESOLVED))) &
     (BaseLag() - age > MAP_BITS -> packets[age] = OPEN))
  end;

invariant "bitmap holds no packet beyond the sender"
  valid ->
  forall bit : MapBit do
    bitmap[bit] -> bit + 1 < BaseLag()
  end;

liveness "base catches up with the sender"
  valid & cum_ack = next_seq;
