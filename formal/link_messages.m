const
  DEPTH   : 2;   -- data entries behind each modelled link
  LANE    : DEPTH + 1;  -- acknowledgement entries, and the credits of a link
  WEST    : 2;   -- entries of the upstream buffer shared by producer D and the GB
  STREAM  : 1;   -- stream buffer entries, fewer than the stream has words
  INST    : 2;   -- instances each producer sends
  TRAPLEN : 5;   -- stream words and instances of node B in the trapped scenario
  SKEW    : 7;   -- worst release skew between the two ends of a link
  IGNORE  : 8;   -- cycles out of reset before words and credits count
  SETTLE  : 16;  -- cycles out of reset before a receiver returns credits
  LATE    : 9;   -- latest arrival of the coordinates after release

  -- Seeded faults and counterexample scenarios, all false for the real model.
  CREDITS_AT_RELEASE       : false;
  SKIP_ACKS                : false;
  ACKS_SET_AT_FLOW_END     : false;
  STREAM_WAITS_FOR_ARRIVAL : false;
  SHARED_ACKS              : false;  -- acknowledgements in the data buffer, one credit for all

type
  Side     : enum { UP, DOWN };          -- UP sends on link L, DOWN sends on link K
  Kind     : enum { DATA, STREAMWORD, ACK };
  Context  : enum { C_A, C_D, E_D, B_D, F_B };
  Node     : enum { NB, NC, NE, NF };
  Scenario : enum { MAIN, TRAPPED };
  Instance : 0..TRAPLEN-1;
  Count    : 0..TRAPLEN;
  Age      : -SKEW..SETTLE+LANE+1;       -- below 0: cycles left in reset

  Word : record
    kind    : Kind;
    context : Context;                   -- DATA: target context; ACK: freed context
    inst    : Instance;                  -- DATA: instance; STREAMWORD: sequence
  end;

  Queue : record
    count : 0..LANE+WEST;
    slot  : array [0..LANE+WEST-1] of Word;
  end;

var
  scenario  : Scenario;

  -- RESET AND CREDIT SET-UP
  age       : array [Side] of Age;     -- undefined once the end has returned its credits
  running   : array [Side] of boolean;
  coord     : array [Side] of boolean;
  initLeft  : array [Side] of 0..LANE;  -- initial credits the receiver at Side still owes

  -- LINKS
  credits    : array [Side] of 0..LANE; -- sender's counter
  creditWire : array [Side] of 0..LANE; -- credit pulses on their way to the sender at Side
  wire       : array [Side] of Queue;   -- words on their way from the sender at Side
  inbuf      : array [Side] of Queue;   -- receiver's data buffer at Side
  ackbuf     : array [Side] of Queue;   -- receiver's acknowledgement buffer at Side

  -- ROUTER UP AND ENGINE F
  upLocal : Queue;                       -- producer A's inject
  upWest  : Queue;                       -- producer D and the GB, in arrival order
  upAck   : Queue;                       -- acknowledgement inject of node F

  -- ROUTER DOWN AND CONSUMER ENGINE
  downLocal  : Queue;                    -- acknowledgement inject
  downData   : Queue;                    -- node B's results
  held       : array [Context] of Word;  -- undefined while the context is free
  expect     : array [Context] of Count;
  ackPending : array [Context] of boolean;
  streamBuf  : Queue;
  nodeInst   : array [Node] of Count;
  bFlow      : boolean;                  -- node B has calculated and waits to send
  bAcks      : 0..1;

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
  for i : 0..LANE+WEST-2 do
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

-- SCENARIO LENGTHS

function Instances(n : Node) : Count;
begin
  if scenario = TRAPPED then
    if n = NB | n = NF then return TRAPLEN; else return 0; end;
  end;
  if n = NF then return 0; else return INST; end;
end;

function StreamLength() : Count;
begin
  if scenario = TRAPPED then return TRAPLEN; else return INST; end;
end;

function ProducerLength() : Count;
begin
  if scenario = TRAPPED then return 0; else return INST; end;
end;

-- LINK RULES

-- Credits a link grants, and credits a sender must hold before it sends a word.
function Credits() : 0..LANE;
begin
  if SHARED_ACKS then return DEPTH; else return LANE; end;
end;

function Needed(k : Kind) : 1..2;
begin
  if SHARED_ACKS | k = ACK then return 1; else return 2; end;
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

function Live(s : Side) : boolean;
begin
  return isundefined(age[s]) | age[s] >= IGNORE;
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

procedure Send(s : Side; var q : Queue);
begin
  Push(wire[s], q.slot[0]);
  credits[s] := credits[s] - 1;
  Drop(q);
end;

procedure Consumed(s : Side);
begin
  creditWire[Other(s)] := creditWire[Other(s)] + 1;
end;

-- START

procedure Start(sc : Scenario; late : Side; skew : 0..SKEW);
begin
  scenario := sc;
  for s : Side do
    if s = late then
      age[s] := -skew;
    else
      age[s] := 0;
    end;
    running[s] := (age[s] = 0);
    coord[s] := false;
    initLeft[s] := Credits();
    credits[s] := 0;
    creditWire[s] := 0;
    ClearQueue(wire[s]);
    ClearQueue(inbuf[s]);
    ClearQueue(ackbuf[s]);
  end;
  ClearQueue(upLocal);
  ClearQueue(upWest);
  ClearQueue(upAck);
  ClearQueue(downLocal);
  ClearQueue(downData);
  ClearQueue(streamBuf);
  for c : Context do
    undefine held[c];
    expect[c] := 0;
    ackPending[c] := false;
  end;
  for n : Node do
    nodeInst[n] := 0;
  end;
  bFlow := false;
  bAcks := 0;
  aNext := 0;
  aAcks := 0;
  dNext := 0;
  dSent := 0;
  dAcks := 0;
  streamNext := 0;
end;

-- Only the skew matters, so one end always leaves reset first.
ruleset late : Side; skew : 0..SKEW do
  startstate "reset"
  begin
    Start(MAIN, late, skew);
  end;
end;

-- Node B pops one stream word an instance and sends a result to F upstream, and from its
-- second instance on waits for F's acknowledgement, which comes back along the stream.
startstate "trapped acknowledgement"
begin
  Start(TRAPPED, DOWN, 0);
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
    if running[s] & Live(s) then
      assert credits[s] < Credits() "credit counter overflow";
      credits[s] := credits[s] + 1;
    end;
  end;

  rule "word reaches receiver"
    wire[s].count > 0
  ==>
  var
    w : Word;
  begin
    w := wire[s].slot[0];
    assert running[Other(s)] & Live(Other(s)) "word reaches a receiver in its first cycles out of reset";
    if w.kind = ACK & !SHARED_ACKS then
      assert ackbuf[Other(s)].count < LANE "acknowledgement buffer overflow";
      Push(ackbuf[Other(s)], w);
    else
      assert inbuf[Other(s)].count < Credits() - (SHARED_ACKS ? 0 : 1) "input buffer overflow";
      Push(inbuf[Other(s)], w);
    end;
    Drop(wire[s]);
  end;
end;

-- ROUTER UP

rule "up forwards acknowledgement"
  running[UP] & upAck.count > 0 & credits[UP] >= Needed(ACK)
==>
begin
  Send(UP, upAck);
end;

rule "up forwards local word"
  running[UP] & upLocal.count > 0 & credits[UP] >= Needed(DATA)
==>
begin
  Send(UP, upLocal);
end;

rule "up forwards west word"
  running[UP] & upWest.count > 0 & credits[UP] >= Needed(upWest.slot[0].kind)
==>
begin
  Send(UP, upWest);
end;

procedure TakeAck(c : Context);
begin
  if c = C_A then
    assert aAcks > 0 "acknowledgement that producer A does not expect";
    aAcks := aAcks - 1;
  elsif c = F_B then
    error "acknowledgement for node B on the return link";
  else
    assert dAcks > 0 "acknowledgement that producer D does not expect";
    dAcks := dAcks - 1;
  end;
end;

rule "up ejects acknowledgement"
  ackbuf[UP].count > 0
==>
begin
  TakeAck(ackbuf[UP].slot[0].context);
  Drop(ackbuf[UP]);
  Consumed(UP);
end;

rule "up ejects word"
  inbuf[UP].count > 0
==>
var
  w : Word;
begin
  w := inbuf[UP].slot[0];
  if w.kind = ACK then
    TakeAck(w.context);
  else
    assert w.kind = DATA & w.context = F_B "word on the return link that is not for node F";
    if !isundefined(held[F_B].kind) then
      error "word written into a live context";
    end;
    assert w.inst = expect[F_B] "word out of order, lost or duplicated";
    held[F_B] := w;
    expect[F_B] := expect[F_B] + 1;
  end;
  Drop(inbuf[UP]);
  Consumed(UP);
end;

-- ROUTER DOWN

procedure TakeDataWord(w : Word);
begin
  if !isundefined(held[w.context].kind) then
    error "word written into a live context";
  end;
  assert w.inst = expect[w.context] "word out of order, lost or duplicated";
  held[w.context] := w;
  expect[w.context] := expect[w.context] + 1;
end;

rule "down ejects data word"
  inbuf[DOWN].count > 0 & inbuf[DOWN].slot[0].kind = DATA
==>
begin
  TakeDataWord(inbuf[DOWN].slot[0]);
  Drop(inbuf[DOWN]);
  Consumed(DOWN);
end;

rule "down ejects stream word"
  inbuf[DOWN].count > 0 & inbuf[DOWN].slot[0].kind = STREAMWORD & streamBuf.count < STREAM
==>
begin
  Push(streamBuf, inbuf[DOWN].slot[0]);
  Drop(inbuf[DOWN]);
  Consumed(DOWN);
end;

procedure TakeBAck(c : Context);
begin
  assert c = F_B & bAcks > 0 "acknowledgement that node B does not expect";
  bAcks := 0;
end;

rule "down ejects acknowledgement from its lane"
  ackbuf[DOWN].count > 0
==>
begin
  TakeBAck(ackbuf[DOWN].slot[0].context);
  Drop(ackbuf[DOWN]);
  Consumed(DOWN);
end;

rule "down ejects acknowledgement from the data buffer"
  inbuf[DOWN].count > 0 & inbuf[DOWN].slot[0].kind = ACK
==>
begin
  TakeBAck(inbuf[DOWN].slot[0].context);
  Drop(inbuf[DOWN]);
  Consumed(DOWN);
end;

rule "down forwards acknowledgement"
  running[DOWN] & downLocal.count > 0 & credits[DOWN] >= Needed(ACK)
==>
begin
  Send(DOWN, downLocal);
end;

rule "down forwards result"
  running[DOWN] & downData.count > 0 & credits[DOWN] >= Needed(DATA)
==>
begin
  Send(DOWN, downData);
end;

-- CONSUMER ENGINE

ruleset c : Context do
  rule "engine injects acknowledgement"
    c != F_B & ackPending[c] & downLocal.count = 0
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
  nodeInst[NC] < Instances(NC) & !isundefined(held[C_A].kind) & !isundefined(held[C_D].kind)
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
  nodeInst[NE] < Instances(NE) & !isundefined(held[E_D].kind)
==>
begin
  assert held[E_D].inst = nodeInst[NE] "operand of another instance";
  Free(E_D);
  Acknowledge(E_D);
  nodeInst[NE] := nodeInst[NE] + 1;
end;

-- Node B takes one stream word an instance. In the trapped scenario its FLOW then sends a
-- result to F, and the next instance's FLOW waits for F's acknowledgement of it.
rule "node B calculates"
  nodeInst[NB] < Instances(NB) & !bFlow & streamBuf.count > 0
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
  if scenario = TRAPPED then
    bFlow := true;
  else
    nodeInst[NB] := nodeInst[NB] + 1;
  end;
end;

rule "node B sends its result"
  bFlow & bAcks = 0 & downData.count = 0
==>
var
  w : Word;
begin
  w.kind := DATA;
  w.context := F_B;
  w.inst := nodeInst[NB];
  Push(downData, w);
  bAcks := 1;
  bFlow := false;
  nodeInst[NB] := nodeInst[NB] + 1;
end;

-- Node F takes B's result at any time and acknowledges it.
rule "node F calculates"
  nodeInst[NF] < Instances(NF) & !isundefined(held[F_B].kind) & !ackPending[F_B]
==>
begin
  assert held[F_B].inst = nodeInst[NF] "operand of another instance";
  Free(F_B);
  Acknowledge(F_B);
  nodeInst[NF] := nodeInst[NF] + 1;
end;

rule "engine F injects acknowledgement"
  ackPending[F_B] & upAck.count = 0
==>
var
  w : Word;
begin
  w.kind := ACK;
  w.context := F_B;
  w.inst := 0;
  Push(upAck, w);
  ackPending[F_B] := false;
end;

-- PRODUCERS

rule "producer A sends"
  running[UP] & aNext < ProducerLength() & (aAcks = 0 | SKIP_ACKS) & upLocal.count = 0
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
  running[UP] & dNext < ProducerLength() & (dSent > 0 | dAcks = 0 | SKIP_ACKS) & upWest.count < WEST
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
  running[UP] & streamNext < StreamLength() & upWest.count < WEST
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
  -> credits[UP] + wire[UP].count + inbuf[DOWN].count + ackbuf[DOWN].count + creditWire[UP] = Credits();

invariant "no credit created or lost on K"
  (running[DOWN] & initLeft[UP] = 0)
  -> credits[DOWN] + wire[DOWN].count + inbuf[UP].count + ackbuf[UP].count + creditWire[DOWN] = Credits();

invariant "data words hold at most DEPTH entries"
  SHARED_ACKS | (forall s : Side do inbuf[s].count <= DEPTH end);

invariant "nothing sent before set-up"
  !running[UP] -> (upLocal.count = 0 & upWest.count = 0 & wire[UP].count = 0);

liveness "every instance completes"
  aNext = ProducerLength() & dNext = ProducerLength() & streamNext = StreamLength()
  & (forall n : Node do nodeInst[n] = Instances(n) end)
  & aAcks = 0 & dAcks = 0 & bAcks = 0 & !bFlow
  & (forall c : Context do !ackPending[c] end)
  & upLocal.count = 0 & upWest.count = 0 & upAck.count = 0 & downLocal.count = 0 & downData.count = 0
  & (forall s : Side do wire[s].count = 0 & inbuf[s].count = 0 & ackbuf[s].count = 0 end);
