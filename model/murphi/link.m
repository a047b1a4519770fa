-- Die port link restart, message level

const
  -- 6 in the design
  LINK_CREDITS: 2;
  -- words in flight in each direction
  DEPTH: 2;
  MAX_RESETS: 3;
  -- every restart word of a run
  ACK_DEPTH: 2 * MAX_RESETS + 2;

  -- variants, 0 is the specified behaviour
  ONE_STEP: 0;
  NO_SPACING: 0;
  NO_SUPERSEDE: 0;

type
  Step: 0..1;
  Credits: 0..LINK_CREDITS;
  Amount: 1..LINK_CREDITS;

  -- Cut is the header of a flit that a restart word cut at the die, without its payload.
  Kind: enum { Flit, Cut, Ack, Restart, LinkCredit };

  Word: record
    kind: Kind;
    step: Step;
    count: Amount;
    early: boolean;
  end;

  Channel: record
    words: array [0..DEPTH - 1] of Word;
    size: 0..DEPTH;
  end;

  Reset: enum { Core, Receive };

var
  -- words in flight, in order each way
  to_slice: Channel;
  to_die: Channel;

  -- slice: receive buffer, packer link state and link credits to return
  buffer: Credits;
  partial: boolean;
  up: boolean;
  pending: boolean;
  step: Step;
  returns: Credits;
  resets: 0..MAX_RESETS;

  -- die
  credits: Credits;
  sending: boolean;
  acks: array [0..ACK_DEPTH - 1] of Step;
  ack_count: 0..ACK_DEPTH;

function Plain(k: Kind): Word;
var w: Word;
begin
  undefine w;
  w.kind := k;
  return w;
end;

function Stepped(k: Kind; s: Step): Word;
var w: Word;
begin
  w := Plain(k);
  w.step := s;
  return w;
end;

procedure Push(var c: Channel; w: Word);
begin
  assert c.size < DEPTH "channel overflow";
  c.words[c.size] := w;
  c.size := c.size + 1;
end;

procedure Pop(var c: Channel);
begin
  for i: 0..DEPTH - 2 do
    c.words[i] := c.words[i + 1];
  end;
  undefine c.words[DEPTH - 1];
  c.size := c.size - 1;
end;

procedure Empty(var c: Channel);
begin
  c.size := 0;
  undefine c.words;
end;

-- Count the link credits that the die holds or that are on their way back to it
function InUse(): 0..6 * LINK_CREDITS;
var n: 0..6 * LINK_CREDITS;
begin
  n := credits + buffer + returns;
  if partial then
    n := n + 1;
  end;
  for i: 0..DEPTH - 1 do
    if i < to_slice.size then
      if to_slice.words[i].kind = Flit | to_slice.words[i].kind = Cut then
        n := n + 1;
      end;
    end;
    if i < to_die.size then
      if to_die.words[i].kind = LinkCredit then
        n := n + to_die.words[i].count;
      end;
    end;
  end;
  return n;
end;

-- Model the spacing of restart words (64 cycles, more than 1 to the die's pins, 32 for the die
-- to act and 16 back to the packer) without time. The die acts when it takes a restart word and
-- marks every acknowledgment then in flight as early. A restart word is sent only once the die
-- has taken every earlier one and every early acknowledgment has reached the packer. The die's
-- own acknowledgment may still wait for any time.
function Settled(): boolean;
begin
  for i: 0..DEPTH - 1 do
    if i < to_die.size then
      if to_die.words[i].kind = Restart then
        return false;
      end;
    end;
    if i < to_slice.size then
      if to_slice.words[i].kind = Ack then
        if to_slice.words[i].early then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure LinkDown();
begin
  buffer := 0;
  partial := false;
  up := false;
  pending := true;
  step := 0;
  Empty(to_slice);
end;

startstate "core reset"
begin
  LinkDown();
  Empty(to_die);
  returns := 0;
  resets := 0;
  credits := 0;
  sending := false;
  undefine acks;
  ack_count := 0;
end;

-- Resets
-- The idle gap after a core reset is taken as long enough for the die to end any frame count,
-- so frames on the transmit lanes are left out. Words already sent to the die still arrive.
ruleset r: Reset do
  rule "reset"
    resets < MAX_RESETS
  ==>
  begin
    LinkDown();
    if r = Core then
      returns := 0;
    end;
    resets := resets + 1;
  end;
end;

-- Slice transmit side
rule "slice sends a restart word"
  pending &
  buffer = 0 &
  to_die.size < DEPTH &
  (NO_SPACING = 1 | Settled())
==>
begin
  Push(to_die, Stepped(Restart, step));
  pending := false;
  returns := 0;
end;

rule "slice returns link credits"
  returns > 0 &
  to_die.size < DEPTH
==>
var w: Word;
begin
  w := Plain(LinkCredit);
  w.count := returns;
  Push(to_die, w);
  returns := 0;
end;

-- Slice receive side and packer
rule "slice takes a word from the die"
  to_slice.size > 0
==>
var w: Word;
begin
  w := to_slice.words[0];
  Pop(to_slice);
  switch w.kind
  case Flit:
    -- Drop a flit without a link credit while the link waits.
    if up then
      assert !partial "flit header among the payload of a cut flit";
      assert buffer < LINK_CREDITS "receive buffer overflow";
      buffer := buffer + 1;
    end;
  case Cut:
    if up then
      assert !partial "flit header among the payload of a cut flit";
      partial := true;
    end;
  case Ack:
    if up then
      if partial then
        partial := false;
        returns := returns + 1;
      end;
    elsif ONE_STEP = 1 then
      up := true;
    elsif !pending & w.step = step then
      if step = 0 then
        step := 1;
        pending := true;
      else
        up := true;
        undefine step;
      end;
    end;
  else
    error "slice takes a word of the transmit lanes";
  end;
end;

rule "packer takes a flit"
  buffer > 0
==>
begin
  buffer := buffer - 1;
  returns := returns + 1;
end;

-- Die
rule "die sends a flit"
  sending &
  credits > 0 &
  to_slice.size < DEPTH
==>
begin
  credits := credits - 1;
  Push(to_slice, Plain(Flit));
end;

rule "die sends a link acknowledgment"
  ack_count > 0 &
  to_slice.size < DEPTH
==>
var s: Step;
var w: Word;
begin
  s := acks[0];
  w := Stepped(Ack, s);
  w.early := false;
  Push(to_slice, w);
  for i: 0..ACK_DEPTH - 2 do
    if i + 1 < ack_count then
      acks[i] := acks[i + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine acks[ack_count];
  sending := ack_count = 0 & (s = 1 | ONE_STEP = 1);
end;

-- A restart word that arrives while the die sends a flit cuts it after the header word.
ruleset cut: boolean do
  rule "die takes a word from the slice"
    to_die.size > 0 &
    (cut -> to_die.words[0].kind = Restart & sending & credits > 0 & to_slice.size < DEPTH)
  ==>
  var w: Word;
  begin
    w := to_die.words[0];
    Pop(to_die);
    switch w.kind
    case LinkCredit:
      assert credits + w.count <= LINK_CREDITS "die holds more link credits than the buffer has room for";
      credits := credits + w.count;
    case Restart:
      -- mark acknowledgments in flight
      for i: 0..DEPTH - 1 do
        if i < to_slice.size then
          if to_slice.words[i].kind = Ack then
            to_slice.words[i].early := true;
          end;
        end;
      end;
      if cut then
        Push(to_slice, Plain(Cut));
      end;
      credits := LINK_CREDITS;
      sending := false;
      if NO_SUPERSEDE = 0 & ack_count > 0 then
        acks[0] := w.step;
      else
        assert ack_count < ACK_DEPTH "die holds too many acknowledgments";
        acks[ack_count] := w.step;
        ack_count := ack_count + 1;
      end;
    else
      error "die takes a word of the receive lanes";
    end;
  end;
end;

-- Properties
-- A flit that the die sends after the acknowledgment that ended the wait arrives after it, and
-- the link stays up until the next reset, so it is stored once unless the buffer overflows.
invariant "link credits exceed the receive buffer while the link is up"
  up -> InUse() <= LINK_CREDITS;

liveness "the link comes up"
  up;
