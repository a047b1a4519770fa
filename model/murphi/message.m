-- Frame protocol, message level

const
  SHARE: 2;
  CREDIT_INIT: 2;
  LINK_CREDITS: 2;
  XBAR_DEPTH: 2;
  XBAR_ADAPTER_DEPTH: 1;
  ADAPTER_DEPTH: 1;
  MAX_DEPTH: 2;

  -- variants, 0 is the specified behaviour
  GRANT_BOTH_AT_RESET: 0;
  MARKER_IGNORES_OPEN: 0;
  CREDIT_SAME_PARITY: 0;
  LOAD_CREDIT_ANY_TIME: 0;

  -- Switched off in one reset variant, because that variant trips it before the overwrite.
  CHECK_CREDIT_CLOSED: 1;

type
  Parity: 0..1;
  -- emulated cycle relative to the next frame to be released, modulo 4
  Ahead: 0..3;
  Amount: 0..SHARE;

  -- source 0 is the local die itself on die port A, source 1 a remote die behind both adapters
  Source: 0..1;

  -- stand for crossbar inputs 0 (die A), 2 (adapter A) and 3 (adapter B)
  Input: 0..2;
  Path: 1..2;

  Kind: enum { Data, Marker };

  Flit: record
    kind: Kind;
    parity: Parity;
    ahead: Ahead;
    count: Amount;
  end;

  Queue: record
    items: array [0..MAX_DEPTH - 1] of Flit;
    size: 0..MAX_DEPTH;
  end;

  Entry: record
    count: Amount;
    seen: boolean;
    mcount: Amount;
    ahead: Ahead;
  end;

  Slot: record
    draining: boolean;
    owner: Ahead;
    writes: 0..2 * SHARE;
  end;

  Grants: record
    parity: array [0..1] of Parity;
    size: 0..2;
  end;

var
  -- dies
  die_ahead: array [Source] of Ahead;
  die_sent: array [Source] of Amount;

  -- receive buffer and packer queue of die port A
  queue: Queue;
  link_credits: 0..LINK_CREDITS;
  link_returns: 0..LINK_CREDITS;

  -- end-to-end credits toward the local die
  credit: array [Source] of array [Parity] of Amount;
  open: array [Source] of array [Parity] of boolean;

  -- adapter links and crossbar queues
  adapter: array [Path] of Queue;
  xbar: array [Input] of Queue;

  -- barrier and frame assembler of the local die
  entry: array [Source] of array [Parity] of Entry;
  in_flight: 0..6;
  frame_parity: Parity;
  slot: array [Parity] of Slot;
  grants: array [Source] of Grants;

procedure Push(var q: Queue; depth: 1..MAX_DEPTH; f: Flit);
begin
  assert q.size < depth "queue overflow";
  q.items[q.size] := f;
  q.size := q.size + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: 0..MAX_DEPTH - 2 do
    q.items[i] := q.items[i + 1];
  end;
  undefine q.items[MAX_DEPTH - 1];
  q.size := q.size - 1;
end;

function Allowed(s: Source; f: Flit): boolean;
begin
  if f.kind = Data then
    return open[s][f.parity] & credit[s][f.parity] > 0;
  end;
  return open[s][f.parity] | MARKER_IGNORES_OPEN = 1;
end;

-- Apply the packer's credit rule to a flit that leaves for the crossbar
procedure Spend(s: Source; f: Flit);
begin
  if f.kind = Data then
    credit[s][f.parity] := credit[s][f.parity] - 1;
  else
    credit[s][f.parity] := 0;
    open[s][f.parity] := false;
  end;
end;

-- Count a flit at the crossbar input stage
procedure Count(s: Source; f: Flit);
var e: Entry;
begin
  assert f.ahead <= 1 "source more than one cycle ahead";
  e := entry[s][f.parity];
  if isundefined(e.ahead) then
    e.ahead := f.ahead;
  else
    assert e.ahead = f.ahead "table entry mixes two cycles";
  end;

  if f.kind = Data then
    assert !e.seen | e.count < e.mcount "data flit beyond its marker count";
    assert e.count < SHARE "data flit beyond the share";
    e.count := e.count + 1;
    in_flight := in_flight + 1;
  else
    assert !e.seen "second marker of one parity";
    assert e.count <= f.count "marker count below the flits counted";
    e.seen := true;
    e.mcount := f.count;
  end;
  entry[s][f.parity] := e;
end;

function Earlier(a: Ahead): Ahead;
begin
  return (a + 3) % 4;
end;

procedure RenumberQueue(var q: Queue);
begin
  for k: 0..MAX_DEPTH - 1 do
    if k < q.size then
      q.items[k].ahead := Earlier(q.items[k].ahead);
    end;
  end;
end;

-- Count every ghost cycle from the new next frame
procedure Renumber();
begin
  for s: Source do
    die_ahead[s] := Earlier(die_ahead[s]);
    for p: Parity do
      if !isundefined(entry[s][p].ahead) then
        entry[s][p].ahead := Earlier(entry[s][p].ahead);
      end;
    end;
  end;
  RenumberQueue(queue);
  for a: Path do
    RenumberQueue(adapter[a]);
  end;
  for i: Input do
    RenumberQueue(xbar[i]);
  end;
  for p: Parity do
    if !isundefined(slot[p].owner) then
      slot[p].owner := Earlier(slot[p].owner);
    end;
  end;
end;

function ReleaseReady(): boolean;
var p: Parity;
begin
  p := frame_parity;
  if in_flight > 0 | slot[1 - p].draining then
    return false;
  end;
  for s: Source do
    if !entry[s][p].seen then
      return false;
    end;
    if entry[s][p].count != entry[s][p].mcount then
      return false;
    end;
  end;
  return true;
end;

function DataInCrossbar(): 0..6;
var n: 0..6;
begin
  n := 0;
  for i: Input do
    for k: 0..MAX_DEPTH - 1 do
      if k < xbar[i].size then
        if xbar[i].items[k].kind = Data then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

startstate "core reset"
begin
  for s: Source do
    die_ahead[s] := 0;
    die_sent[s] := 0;
    credit[s][0] := CREDIT_INIT;
    open[s][0] := true;
    if GRANT_BOTH_AT_RESET = 1 then
      credit[s][1] := CREDIT_INIT;
      open[s][1] := true;
    else
      credit[s][1] := 0;
      open[s][1] := false;
    end;
    for p: Parity do
      entry[s][p].count := 0;
      entry[s][p].seen := false;
      undefine entry[s][p].mcount;
      undefine entry[s][p].ahead;
    end;
    grants[s].size := 0;
    undefine grants[s].parity;
  end;
  queue.size := 0;
  undefine queue.items;
  link_credits := LINK_CREDITS;
  link_returns := 0;
  for a: Path do
    adapter[a].size := 0;
    undefine adapter[a].items;
  end;
  for i: Input do
    xbar[i].size := 0;
    undefine xbar[i].items;
  end;
  in_flight := 0;
  frame_parity := 0;
  for p: Parity do
    slot[p].draining := false;
    undefine slot[p].owner;
    slot[p].writes := 0;
  end;
end;

-- Dies
function NextFlit(s: Source; kind: Kind): Flit;
var f: Flit;
begin
  f.kind := kind;
  f.parity := (frame_parity + die_ahead[s]) % 2;
  f.ahead := die_ahead[s];
  if kind = Marker then
    f.count := die_sent[s];
  else
    undefine f.count;
  end;
  return f;
end;

procedure Advance(s: Source; kind: Kind);
begin
  if kind = Data then
    die_sent[s] := die_sent[s] + 1;
  else
    die_ahead[s] := (die_ahead[s] + 1) % 4;
    die_sent[s] := 0;
  end;
end;

ruleset kind: Kind do
  rule "local die sends a flit"
    (kind = Data -> die_sent[0] < SHARE) &
    link_credits > 0
  ==>
  begin
    link_credits := link_credits - 1;
    Push(queue, LINK_CREDITS, NextFlit(0, kind));
    Advance(0, kind);
  end;

  -- The remote packer is folded into its die: a flit is made only when the packer can send it.
  ruleset a: Path do
    rule "remote die sends a flit on an adapter link"
      (kind = Data -> die_sent[1] < SHARE) &
      adapter[a].size < ADAPTER_DEPTH &
      Allowed(1, NextFlit(1, kind))
    ==>
    var f: Flit;
    begin
      f := NextFlit(1, kind);
      Spend(1, f);
      Push(adapter[a], ADAPTER_DEPTH, f);
      Advance(1, kind);
    end;
  end;
end;

-- Die port packer
rule "packer sends to the crossbar"
  queue.size > 0 &
  xbar[0].size < XBAR_DEPTH &
  Allowed(0, queue.items[0])
==>
var f: Flit;
begin
  f := queue.items[0];
  Spend(0, f);
  Pop(queue);
  link_returns := link_returns + 1;
  Count(0, f);
  Push(xbar[0], XBAR_DEPTH, f);
end;

-- Adapter inputs
ruleset a: Path do
  rule "adapter input reaches the crossbar"
    adapter[a].size > 0 &
    xbar[a].size < XBAR_ADAPTER_DEPTH
  ==>
  var f: Flit;
  begin
    f := adapter[a].items[0];
    Pop(adapter[a]);
    Count(1, f);
    Push(xbar[a], XBAR_ADAPTER_DEPTH, f);
  end;
end;

-- Crossbar output to the frame assembler
ruleset i: Input do
  rule "crossbar delivers to the frame assembler"
    xbar[i].size > 0
  ==>
  var f: Flit;
  begin
    f := xbar[i].items[0];
    Pop(xbar[i]);
    if f.kind = Data then
      assert !slot[f.parity].draining "slot written while it drains";
      if isundefined(slot[f.parity].owner) then
        slot[f.parity].owner := f.ahead;
      else
        assert slot[f.parity].owner = f.ahead "slot written while it holds a frame of another cycle";
      end;
      slot[f.parity].writes := slot[f.parity].writes + 1;
      in_flight := in_flight - 1;
    end;
  end;
end;

-- Barrier release and drain
rule "release frame"
  ReleaseReady()
==>
var p: Parity;
var total: 0..2 * SHARE;
begin
  p := frame_parity;
  total := 0;
  for s: Source do
    assert entry[s][p].ahead = 0 "frame released out of cycle order";
    total := total + entry[s][p].mcount;
  end;
  assert slot[p].writes = total "slot holds a different number of flits than the markers";
  assert total = 0 | slot[p].owner = 0 "slot holds another cycle at release";

  for s: Source do
    entry[s][p].count := 0;
    entry[s][p].seen := false;
    undefine entry[s][p].mcount;
    undefine entry[s][p].ahead;
  end;
  slot[p].draining := true;

  for s: Source do
    assert grants[s].size < 2 "credit flits pile up";
    if CREDIT_SAME_PARITY = 1 then
      grants[s].parity[grants[s].size] := p;
    else
      grants[s].parity[grants[s].size] := 1 - p;
    end;
    grants[s].size := grants[s].size + 1;
  end;
  frame_parity := 1 - p;
  Renumber();
end;

ruleset p: Parity do
  rule "drain ends"
    slot[p].draining
  ==>
  begin
    slot[p].draining := false;
    undefine slot[p].owner;
    slot[p].writes := 0;
  end;
end;

-- Credit flits and link credits
ruleset s: Source do
  rule "credit flit reaches the packer"
    grants[s].size > 0
  ==>
  var q: Parity;
  begin
    q := grants[s].parity[0];
    if CHECK_CREDIT_CLOSED = 1 then
      assert !open[s][q] "credit flit for a parity that is still open";
    end;
    credit[s][q] := SHARE;
    open[s][q] := true;
    if grants[s].size = 2 then
      grants[s].parity[0] := grants[s].parity[1];
      undefine grants[s].parity[1];
    else
      undefine grants[s].parity[0];
    end;
    grants[s].size := grants[s].size - 1;
  end;

  rule "load credit"
    LOAD_CREDIT_ANY_TIME = 1 &
    !(credit[s][0] = CREDIT_INIT & open[s][0] & credit[s][1] = 0 & !open[s][1])
  ==>
  begin
    credit[s][0] := CREDIT_INIT;
    open[s][0] := true;
    credit[s][1] := 0;
    open[s][1] := false;
  end;
end;

rule "link credits return on the transmit lanes"
  link_returns > 0
==>
begin
  link_credits := link_credits + link_returns;
  link_returns := 0;
end;

-- Properties
invariant "link credits are conserved"
  link_credits + queue.size + link_returns = LINK_CREDITS;

invariant "in-flight counter matches the crossbar"
  in_flight = DataInCrossbar();

liveness "the next release stays reachable"
  ReleaseReady();
