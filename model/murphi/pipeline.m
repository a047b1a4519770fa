-- Barrier pipeline, cycle level

const
  SHARE: 3;
  LANES: 4;
  WAIT_BOUND: 2;
  LATENCY_BOUND: 7;

  -- variants, 1 is the specified behaviour
  BYPASS: 1;
  CLEAR_DONE: 1;

type
  Source: 0..1;
  Parity: 0..1;
  Amount: 0..SHARE;
  Flits: 0..2 * SHARE;
  Bit: 0..1;

  Entry: record
    count: Amount;
    seen: boolean;
    mcount: Amount;
  end;

  -- stage 2 to stage 3
  Update: record
    valid: boolean;
    parity: Parity;
    add: Amount;
    marker: boolean;
    mcount: Amount;
    base: Entry;
  end;

  -- stage 3 to stage 4
  Written: record
    valid: boolean;
    parity: Parity;
    value: Entry;
  end;

  Phase: enum { Idle, Sending };

var
  -- sources
  phase: array [Source] of Phase;
  planned: array [Source] of Amount;
  left: array [Source] of Amount;
  marker_sent: array [Source] of boolean;

  -- barrier of one local die
  table: array [Source] of array [Parity] of Entry;
  merged: array [Source] of Update;
  written: array [Source] of Written;
  done: array [Source] of array [Parity] of boolean;
  complete: array [Parity] of boolean;
  in_flight: Flits;
  frame_parity: Parity;
  draining: boolean;

  -- crossbar path from the input stage to the frame assembler write port
  hop3: Flits;
  hop4: Flits;
  port: Flits;

  -- ghost state of the frame in progress
  counted: array [Source] of Amount;
  stored: Flits;
  waited: 0..WAIT_BOUND;
  since_last: 0..LATENCY_BOUND;
  held_by_drain: boolean;

function SourceCanSend(s: Source; d: Amount; m: Bit): boolean;
begin
  if d + m = 0 then
    return true;
  end;
  if phase[s] = Idle then
    return false;
  end;
  return d <= left[s] & (m = 0 | !marker_sent[s]);
end;

function FrameWritten(): boolean;
var total: Flits;
begin
  total := 0;
  for s: Source do
    if phase[s] = Idle | left[s] > 0 | !marker_sent[s] then
      return false;
    end;
    if counted[s] != planned[s] | merged[s].valid then
      return false;
    end;
    if !table[s][frame_parity].seen then
      return false;
    end;
    total := total + planned[s];
  end;
  return stored = total;
end;

procedure ClearEntry(var e: Entry);
begin
  e.count := 0;
  e.seen := false;
  undefine e.mcount;
end;

procedure ClearUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.parity;
  undefine u.add;
  undefine u.marker;
  undefine u.mcount;
  undefine u.base;
end;

procedure ClearWritten(var w: Written);
begin
  w.valid := false;
  undefine w.parity;
  undefine w.value;
end;

startstate "core reset"
begin
  for s: Source do
    phase[s] := Idle;
    undefine planned[s];
    undefine left[s];
    undefine marker_sent[s];
    for p: Parity do
      ClearEntry(table[s][p]);
      done[s][p] := false;
    end;
    ClearUpdate(merged[s]);
    ClearWritten(written[s]);
    counted[s] := 0;
  end;
  for p: Parity do
    complete[p] := false;
  end;
  in_flight := 0;
  frame_parity := 0;
  draining := false;
  hop3 := 0;
  hop4 := 0;
  port := 0;
  stored := 0;
  waited := 0;
  undefine since_last;
  held_by_drain := false;
end;

-- A source picks the number of data flits of its next cycle once its credit is back
ruleset s: Source; n: Amount do
  rule "source starts a cycle"
    phase[s] = Idle
  ==>
  begin
    phase[s] := Sending;
    planned[s] := n;
    left[s] := n;
    marker_sent[s] := false;
  end;
end;

-- One core clock cycle with the flits that reach the lane merge in it
ruleset d0: Amount; m0: Bit; d1: Amount; m1: Bit; drain_end: Bit do
  rule "clock"
    d0 + m0 + d1 + m1 <= LANES &
    SourceCanSend(0, d0, m0) &
    SourceCanSend(1, d1, m1) &
    (drain_end = 1 -> draining)
  ==>
  var data: array [Source] of Amount;
  var marker: array [Source] of Bit;
  var release: boolean;
  var wrote: Bit;
  var adds: Flits;
  var before: array [Source] of array [Parity] of Entry;
  var e: Entry;
  var u: Update;
  var p: Parity;
  var total: Flits;
  begin
    data[0] := d0;
    data[1] := d1;
    marker[0] := m0;
    marker[1] := m1;

    -- Decide on release (stage 6)
    release := complete[frame_parity] & in_flight = 0 & !draining;

    -- Count the cycles from the last flit at the lane merge to the release
    if !isundefined(since_last) then
      if draining then
        held_by_drain := true;
      end;
      if !release then
        assert since_last < LATENCY_BOUND | held_by_drain "release later than its latency bound";
        if since_last < LATENCY_BOUND then
          since_last := since_last + 1;
        end;
      end;
    end;

    -- Count the cycles that a counted and stored frame waits
    if FrameWritten() & !draining & !release then
      assert waited < WAIT_BOUND "complete frame not released in time";
      waited := waited + 1;
    end;
    if release then
      total := 0;
      for s: Source do
        assert phase[s] = Sending & left[s] = 0 & marker_sent[s] "release before every flit was sent";
        assert !merged[s].valid "release with a flit in the lane merge";
        assert table[s][frame_parity].count = planned[s] "release with a count short of the marker";
        total := total + planned[s];
      end;
      assert hop3 = 0 & hop4 = 0 & port = 0 "release with a data flit in the crossbar";
      assert stored = total "release before every data flit was stored";
    end;

    -- Write one flit into the slot
    wrote := 0;
    if port > 0 then
      port := port - 1;
      stored := stored + 1;
      wrote := 1;
    end;

    -- Reduce over the source mask (stage 5)
    for q: Parity do
      complete[q] := forall s: Source do done[s][q] end;
    end;

    -- Set the done bits of the entries written last cycle (stage 4)
    for s: Source do
      if written[s].valid then
        e := written[s].value;
        done[s][written[s].parity] := e.seen & e.count = e.mcount;
      end;
    end;

    -- Read, modify and write the table (stage 3)
    before := table;
    adds := 0;
    for s: Source do
      if merged[s].valid then
        u := merged[s];
        e := u.base;
        e.count := e.count + u.add;
        if u.marker then
          e.seen := true;
          e.mcount := u.mcount;
        end;
        table[s][u.parity] := e;
        written[s].valid := true;
        written[s].parity := u.parity;
        written[s].value := e;
        counted[s] := counted[s] + u.add;
        assert e.count = counted[s] "table update lost";
        adds := adds + u.add;
      else
        ClearWritten(written[s]);
      end;
    end;
    in_flight := in_flight + adds - wrote;

    -- Merge the lanes by source and look up each entry (stage 2)
    for s: Source do
      ClearUpdate(u);
      if data[s] + marker[s] > 0 then
        u.valid := true;
        u.add := data[s];
        u.marker := marker[s] = 1;
        u.parity := frame_parity;
        if u.marker then
          u.mcount := planned[s];
          marker_sent[s] := true;
        else
          undefine u.mcount;
        end;
        left[s] := left[s] - u.add;
        if BYPASS = 1 then
          u.base := table[s][frame_parity];
        else
          u.base := before[s][frame_parity];
        end;
      end;
      merged[s] := u;
    end;

    if isundefined(since_last) & !release then
      if forall s: Source do phase[s] = Sending & left[s] = 0 & marker_sent[s] end then
        since_last := 0;
      end;
    end;

    -- Move data flits along the crossbar
    port := port + hop4;
    hop4 := hop3;
    hop3 := d0 + d1;

    -- Release the frame, start its drain and return credit
    if release then
      p := frame_parity;
      for s: Source do
        ClearEntry(table[s][p]);
        if CLEAR_DONE = 1 then
          done[s][p] := false;
        end;
        phase[s] := Idle;
        undefine planned[s];
        undefine left[s];
        undefine marker_sent[s];
        counted[s] := 0;
      end;
      frame_parity := 1 - p;
      draining := true;
      stored := 0;
      waited := 0;
      undefine since_last;
      held_by_drain := false;
    elsif drain_end = 1 then
      draining := false;
    end;
  end;
end;

invariant "in-flight counter matches the crossbar"
  in_flight = hop4 + port;
