const
  DEPTH   : 2;   -- input buffer entries behind each modelled link
  WEST    : 2;   -- entries of the upstream buffer shared by producer D and the GB
  STREAM  : 1;   -- stream buffer entries, fewer than the stream has words
  INST    : 2;   -- instances each producer sends
  SKEW    : 7;   -- worst release skew between the two ends of a link
  SETTLE  : 8;   -- cycles out of reset before a receiver returns credits
  LATE    : 9;   -- latest arrival of the coordinates after release

  -- Seeded faults and the counterexample scenario, all false for the real model.
  CREDITS_AT_RELEASE       : false;
  SKIP_ACKS                : false;
  ACKS_SET_AT_FLOW_END     : false;
  STREAM_WAITS_FOR_ARRIVAL : false;

type
  Side     : enum { UP, DOWN };          -- UP sends on link L, DOWN sends on link K
  Kind     : enum { DATA, STREAMWORD, ACK };
  Context  : enum { C_A, C_D, E_D, B_D };
  Node     : enum { NB, NC, NE };
  Instance : 0..INST-1;
  Count    : 0..INST;
  Age      : -SKEW..LATE+DEPTH+1;       -- below 0: cycles left in reset

  Word : record
    kind    : Kind;
    context : Context;                   -- DATA: target context; ACK: freed context
    inst    : Instance;                  -- DATA: instance; STREAMWORD: sequence
  end;

  Queue : record
    count : 0..DEPTH+WEST;
    slot  : array [0..DEPTH+WEST-1] of Word;
  end;

var
  -- RESET AND CREDIT SET-UP
  age       : array [Side] of Age;     -- undefined once the end has returned its credits
  running   : array [Side] of boolean;
  coord     : array [Side] of boolean;
  initLeft  : array [Side] of 0..DEPTH;  -- initial credits the receiver at Side still owes

  -- LINKS
  credits    : array [Side] of 0..DEPTH; -- sender's counter
  creditWire : array [Side] of 0..DEPTH; -- credit pulses on their way to the sender at Side
  wire       : array [Side] of Queue;    -- words on their way from the sender at Side
  inbuf      : array [Side] of Queue;    -- receiver's input buffer at Side

  -- ROUTER UP
  upLocal : Queue;                       -- producer A's inject
  upWest  : Queue;                       -- producer D and the GB, in arrival order

  -- ROUTER DOWN AND CONSUMER ENGINE
  downLocal  : Queue;                    -- acknowledgement inject
  held       : array [Context] of Word;  -- undefined while the context is free
  expect     : array [Context] of Count;
  ackPending : array [Context] of boolean;
  streamBuf  : Queue;
  nodeInst   : array [Node] of Count;

  -- PRODUCERS
  aNext     : Count;
  aAcks     : 0..1;
  dNext     : Count;
  dSent     : 0..3;
  dAcks     : 0..3;
  streamNext : Count;

-- QUEUES

procedure Push(var q : Queue; w : Word);
begin
  q.slot[q.count] := w;
  q.count := q.count + 1;
end;

procedure Drop(var q : Queue);
begin
  for i : 0..DEPTH+WEST-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure ClearQueue(var q : Queue);
begin
  q.count := 0;
  undefine q.slot;
end;

function Other(s : Side) : Side;
begin
  if s = UP then return DOWN; else return UP; end;
end;

-- D's targets in one FLOW
function Targets() : 0..3;
begin
  if STREAM_WAITS_FOR_ARRIVAL then return 3; else return 2; end;
end;

function Target(n : 0..2) : Context;
begin
  if n = 0 then return C_D;
  elsif n = 1 then return E_D;
  else return B_D;
  end;
end;

function Settled(s : Side) : boolean;
begin
  if CREDITS_AT_RELEASE then
    return age[s] >= 0;
  else
    return age[s] >= SETTLE;
  end;
end;

procedure Retire(s : Side);
begin
  if running[s] & coord[s] & initLeft[s] = 0 then
    undefine age[s];
  end;
end;

procedure Acknowledge(c : Context);
begin
  assert !ackPending[c] "second acknowledgement for one context";
  ackPending[c] := true;
end;

procedure Free(c : Context);
begin
  undefine held[c];
end;

-- START

-- Only the skew matters, so one end always leaves reset first.
ruleset late : Side; skew : 0..SKEW do
  startstate "reset"
  begin
    for s : Side do
      if s = late then
        age[s] := -skew;
      else
        age[s] := 0;
      end;
      running[s] := (age[s] = 0);
      coord[s] := false;
      initLeft[s] := DEPTH;
      credits[s] := 0;
      creditWire[s] := 0;
      ClearQueue(wire[s]);
      ClearQueue(inbuf[s]);
    end;
    ClearQueue(upLocal);
    ClearQueue(upWest);
    ClearQueue(downLocal);
    ClearQueue(streamBuf);
    for c : Context do
      undefine held[c];
      expect[c] := 0;
      ackPending[c] := false;
    end;
    for n : Node do
      nodeInst[n] := 0;
    end;
    aNext := 0;
    aAcks := 0;
    dNext := 0;
    dSent := 0;
    dAcks := 0;
    streamNext := 0;
  end;
end;

-- CLOCK DURING SET-UP
-- Only reset release and the initial credits are timed. Every other rule may fire any
-- number of times between two ticks, which covers every latency of the real links.

rule "tick"
  (exists s : Side do !isundefined(age[s]) end)
  & (forall s : Side do isundefined(age[s]) | coord[s] | age[s] < LATE end)
==>
begin
  for s : Side do
    if !isundefined(age[s]) then
      age[s] := age[s] + 1;
      running[s] := (age[s] >= 0);
      if running[s] & coord[s] & initLeft[s] > 0 & Settled(s) then
        creditWire[Other(s)] := creditWire[Other(s)] + 1;
        initLeft[s] := initLeft[s] - 1;
      end;
      Retire(s);
    end;
  end;
end;

ruleset s : Side do
  rule "coordinates arrive"
    running[s] & !coord[s]
  ==>
  begin
    coord[s] := true;
  end;
end;

-- LINKS

ruleset s : Side do
  rule "credit reaches sender"
    creditWire[s] > 0
  ==>
  begin
    creditWire[s] := creditWire[s] - 1;
    if running[s] then
      assert credits[s] < DEPTH "credit counter overflow";
      credits[s] := credits[s] + 1;
    end;
  end;

  rule "word reaches receiver"
    wire[s].count > 0
  ==>
  begin
    assert running[Other(s)] "word reaches a receiver in reset";
    assert inbuf[Other(s)].count < DEPTH "input buffer overflow";
    Push(inbuf[Other(s)], wire[s].slot[0]);
    Drop(wire[s]);
  end;
end;

-- ROUTER UP

rule "up forwards local word"
  running[UP] & upLocal.count > 0 & credits[UP] > 0
==>
begin
  Push(wire[UP], upLocal.slot[0]);
  Drop(upLocal);
  credits[UP] := credits[UP] - 1;
end;

rule "up forwards west word"
  running[UP] & upWest.count > 0 & credits[UP] > 0
==>
begin
  Push(wire[UP], upWest.slot[0]);
  Drop(upWest);
  credits[UP] := credits[UP] - 1;
end;

rule "up ejects acknowledgement"
  inbuf[UP].count > 0
==>
var
  w : Word;
begin
  w := inbuf[UP].slot[0];
  assert w.kind = ACK "non-acknowledgement on the return link";
  if w.context = C_A then
    assert aAcks > 0 "acknowledgement that producer A does not expect";
    aAcks := aAcks - 1;
  else
    assert dAcks > 0 "acknowledgement that producer D does not expect";
    dAcks := dAcks - 1;
  end;
  Drop(inbuf[UP]);
  creditWire[DOWN] := creditWire[DOWN] + 1;
end;

-- ROUTER DOWN

rule "down ejects data word"
  inbuf[DOWN].count > 0 & inbuf[DOWN].slot[0].kind = DATA
==>
var
  w : Word;
begin
  w := inbuf[DOWN].slot[0];
  if !isundefined(held[w.context].kind) then
    error "word written into a live context";
  end;
  assert w.inst = expect[w.context] "word out of order, lost or duplicated";
  held[w.context] := w;
  expect[w.context] := expect[w.context] + 1;
  Drop(inbuf[DOWN]);
  creditWire[UP] := creditWire[UP] + 1;
end;

rule "down ejects stream word"
  inbuf[DOWN].count > 0 & inbuf[DOWN].slot[0].kind = STREAMWORD & streamBuf.count < STREAM
==>
begin
  Push(streamBuf, inbuf[DOWN].slot[0]);
  Drop(inbuf[DOWN]);
  creditWire[UP] := creditWire[UP] + 1;
end;

rule "down forwards acknowledgement"
  running[DOWN] & downLocal.count > 0 & credits[DOWN] > 0
==>
begin
  Push(wire[DOWN], downLocal.slot[0]);
  Drop(downLocal);
  credits[DOWN] := credits[DOWN] - 1;
end;

-- CONSUMER ENGINE

ruleset c : Context do
  rule "engine injects acknowledgement"
    ackPending[c] & downLocal.count = 0
  ==>
  var
    w : Word;
  begin
    w.kind := ACK;
    w.context := c;
    w.inst := 0;
    Push(downLocal, w);
    ackPending[c] := false;
  end;
end;

-- Node C is the consumer of the design review's case: one context per producer.
rule "node C calculates"
  nodeInst[NC] < INST & !isundefined(held[C_A].kind) & !isundefined(held[C_D].kind)
==>
begin
  assert held[C_A].inst = nodeInst[NC] & held[C_D].inst = nodeInst[NC] "operands of different instances";
  Free(C_A);
  Free(C_D);
  Acknowledge(C_A);
  Acknowledge(C_D);
  nodeInst[NC] := nodeInst[NC] + 1;
end;

-- Node E is the slow consumer: any delay between its arrival and its calculation.
rule "node E calculates"
  nodeInst[NE] < INST & !isundefined(held[E_D].kind)
==>
begin
  assert held[E_D].inst = nodeInst[NE] "operand of another instance";
  Free(E_D);
  Acknowledge(E_D);
  nodeInst[NE] := nodeInst[NE] + 1;
end;

-- Node B takes one stream word an instance.
rule "node B calculates"
  nodeInst[NB] < INST & streamBuf.count > 0
  & (!STREAM_WAITS_FOR_ARRIVAL | !isundefined(held[B_D].kind))
==>
begin
  assert streamBuf.slot[0].inst = nodeInst[NB] "stream word out of order";
  Drop(streamBuf);
  if STREAM_WAITS_FOR_ARRIVAL then
    assert held[B_D].inst = nodeInst[NB] "operand of another instance";
    Free(B_D);
    Acknowledge(B_D);
  end;
  nodeInst[NB] := nodeInst[NB] + 1;
end;

-- PRODUCERS

rule "producer A sends"
  running[UP] & aNext < INST & (aAcks = 0 | SKIP_ACKS) & upLocal.count = 0
==>
var
  w : Word;
begin
  w.kind := DATA;
  w.context := C_A;
  w.inst := aNext;
  Push(upLocal, w);
  aNext := aNext + 1;
  aAcks := 1;
end;

rule "producer D sends"
  running[UP] & dNext < INST & (dSent > 0 | dAcks = 0 | SKIP_ACKS) & upWest.count < WEST
==>
var
  w : Word;
begin
  w.kind := DATA;
  w.context := Target(dSent);
  w.inst := dNext;
  Push(upWest, w);

  -- The count is loaded when the FLOW starts, because a consumer may free its context and
  -- acknowledge the first word before the last word of the FLOW has been sent.
  if dSent = 0 & !ACKS_SET_AT_FLOW_END then
    dAcks := Targets();
  end;
  if dSent + 1 = Targets() then
    dSent := 0;
    dNext := dNext + 1;
    if ACKS_SET_AT_FLOW_END then
      dAcks := Targets();
    end;
  else
    dSent := dSent + 1;
  end;
end;

rule "GB sends stream word"
  running[UP] & streamNext < INST & upWest.count < WEST
==>
var
  w : Word;
begin
  w.kind := STREAMWORD;
  undefine w.context;
  w.inst := streamNext;
  Push(upWest, w);
  streamNext := streamNext + 1;
end;

-- PROPERTIES

invariant "no credit created or lost on L"
  (running[UP] & initLeft[DOWN] = 0)
  -> credits[UP] + wire[UP].count + inbuf[DOWN].count + creditWire[UP] = DEPTH;

invariant "no credit created or lost on K"
  (running[DOWN] & initLeft[UP] = 0)
  -> credits[DOWN] + wire[DOWN].count + inbuf[UP].count + creditWire[DOWN] = DEPTH;

invariant "nothing sent before set-up"
  !running[UP] -> (upLocal.count = 0 & upWest.count = 0 & wire[UP].count = 0);

liveness "every instance completes"
  aNext = INST & dNext = INST & streamNext = INST
  & (forall n : Node do nodeInst[n] = INST end)
  & aAcks = 0 & dAcks = 0
  & (forall c : Context do !ackPending[c] end)
  & upLocal.count = 0 & upWest.count = 0 & downLocal.count = 0
  & (forall s : Side do wire[s].count = 0 & inbuf[s].count = 0 end);
