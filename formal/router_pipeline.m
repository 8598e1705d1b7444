const
  DEPTH     : 6;    -- data buffer entries (BUF_DEPTH)
  CREDITS   : 7;    -- credits of a link, and acknowledgement buffer entries
  INJECT    : 2;    -- inject buffer entries of each lane
  SKEW      : 7;    -- worst release skew between reset domains
  IGNORE    : 8;    -- cycles out of reset before words and credits count
  SETTLE    : 16;   -- cycles out of reset before a receiver returns credits
  LATE      : 10;   -- latest arrival of the coordinates after release
  STREAMLEN : 12;   -- words of the throughput scenario
  RUN       : 8;    -- words of each source in the reset scenario
  PULSE     : 1;    -- shortest reset at any tile and at the GB
  WORDS     : 24 + STREAMLEN;
  LISTLEN   : STREAMLEN;

  -- Seeded faults and counterexamples, all false for the real model.
  CREDITS_AT_RELEASE : false;
  MERGED_CREDITS     : false;

  -- port and output numbers
  PN : 0;  PE : 1;  PS : 2;  PW : 3;  PL : 4;
  OEJ : 4;  OACK : 5;  OBC : 6;
  NONE : 5;

type
  Router   : 0..2;                 -- engine (5,3) in tile A, (6,3) and (7,3) in tile B
  Port     : 0..4;                 -- N, E, S, W, local
  Out      : 0..6;                 -- N, E, S, W, eject, ack, stream
  Mesh     : 0..3;
  Grant    : 0..5;                 -- winning port, or NONE
  WordId   : 0..WORDS-1;
  Source   : 0..3;                 -- injects of the three routers, then the GB
  Sink     : enum { EJ0, ACK1, BC0, BC1, BC2, GBRX };
  Domain   : enum { TILEA, TILEB, GB };
  Scenario : enum { MIXED, RESET, STREAM, BACKPRESSURE, REPEAT };
  Age      : -SKEW-PULSE..SETTLE;   -- cycles since release, negative in reset

  RouteSet : array [Out] of boolean;

  Fifo : record
    count : 0..CREDITS;
    slot  : array [0..CREDITS-1] of WordId;
  end;

  Link : record                    -- a register that carries one word for one cycle
    valid  : boolean;
    id     : WordId;
  end;

  RouterState : record
    data      : array [Port] of Fifo;
    ack       : array [Port] of Fifo;
    out       : array [Mesh] of Link;
    credit    : array [Mesh] of 0..CREDITS;
    inCredit  : array [Mesh] of boolean;
    eject     : Link;
    ackOut    : Link;
    stream    : Link;
    pointer   : array [Out] of Port;
    ackPointer : array [Out] of Port;
    owed      : array [Mesh] of 0..CREDITS; -- credits still to return on each input
  end;

  State : record
    scenario  : Scenario;
    router    : array [Router] of RouterState;
    age       : array [Domain] of Age;
    coordAge  : array [Domain] of 0..LATE;
    resetIn   : array [Domain] of 0..SKEW+12; -- cycles to a reset in mid-traffic, then undefined
    again     : array [Domain] of boolean;    -- domain has been through that reset
    firstNew  : array [Source] of 0..LISTLEN; -- first word a source sent after its reset

    -- tile edge port registers
    portA       : Link;            -- tile A, word from (6,3) to (5,3)
    portB       : Link;            -- tile B, word from (5,3) to (6,3)
    portGB      : Link;            -- tile B, word from the GB channel
    creditA     : boolean;         -- tile A, credit for (5,3) east
    creditB     : boolean;         -- tile B, credit for (6,3) west
    creditGB    : boolean;         -- tile B, credit for (7,3) north

    -- GB channel 7
    gbOut       : Link;
    gbCredit    : 0..CREDITS;
    gbCreditReg : boolean;
    gbRx        : Link;
    gbReturn    : boolean;
    gbOwed      : 0..CREDITS;

    -- sources and sinks
    next      : array [Source] of 0..LISTLEN;
    delay     : array [Source] of 0..3;  -- cycles before a source starts, then undefined
    last      : array [Sink] of array [Source] of -1..WORDS-1;
    delivered : array [Sink] of 0..LISTLEN;
    edgeWords : 0..STREAMLEN;      -- words seen on the (6,3) west output register
  end;

var
  st : State;

-- WORD TABLE
-- Broadcast B0 to B7 from the GB (ids 0 to 7), E0 and E1 from (5,3) to GB channel 7, F0
-- and F1 from (6,3) to channel 7, G0 from (6,3) to engine (5,3), W0 and W1 from (7,3) to
-- engine (5,3), A0 an acknowledgement from (7,3) for node 1 of (6,3), H0 to H7 from (7,3)
-- to channel 7, S0 onwards from (6,3) to engine (5,3).

function IsBroadcast(id : WordId) : boolean;
begin
  return id <= 7;
end;

function IsAck(id : WordId) : boolean;
begin
  return id = 15;
end;

function TagX(id : WordId) : 0..7;
begin
  if id <= 7 | id = 15 then return 7;
  elsif id <= 11 | (id >= 16 & id <= 23) then return 5;
  else return 5;
  end;
end;

function TagY(id : WordId) : 0..7;
begin
  if id <= 11 | (id >= 16 & id <= 23) then return 7;
  elsif id = 15 then return 4;
  else return 3;
  end;
end;

function SourceOf(id : WordId) : Source;
begin
  if id <= 7 then return 3;
  elsif id <= 9 then return 0;
  elsif id <= 12 then return 1;
  elsif id <= 23 then return 2;
  else return 1;
  end;
end;

function SentTo(id : WordId; k : Sink) : boolean;
begin
  if id <= 7 then return k = BC0 | k = BC1 | k = BC2;
  elsif id <= 11 | (id >= 16 & id <= 23) then return k = GBRX;
  elsif id = 15 then return k = ACK1;
  else return k = EJ0;
  end;
end;

function ListLength(s : Scenario; k : Source) : 0..LISTLEN;
begin
  switch s
    case MIXED:
      switch k
        case 0: return 2;
        case 1: return 3;
        case 2: return 3;
        case 3: return 3;
      end;
    case RESET:
      return 1;
    case STREAM, BACKPRESSURE:
      if k = 1 then return STREAMLEN; else return 0; end;
    case REPEAT:
      if k = 0 then return 0; else return RUN; end;
  end;
  return 0;
end;

function ListWord(s : Scenario; k : Source; n : 0..LISTLEN-1) : WordId;
begin
  switch s
    case MIXED:
      switch k
        case 0: return 8 + n;
        case 1: if n = 0 then return 10; elsif n = 1 then return 12; else return 11; end;
        case 2: if n = 0 then return 13; elsif n = 1 then return 15; else return 14; end;
        case 3: return n;
      end;
    case RESET:
      switch k
        case 0: return 8;
        case 1: return 12;
        case 2: return 13;
        case 3: return 0;
      end;
    case STREAM, BACKPRESSURE:
      return 24 + n;
    case REPEAT:
      switch k
        case 1: return 24 + n;
        case 2: return 16 + n;
        case 3: return n;
      end;
  end;
  return 0;
end;

-- position of a word in its source's list in the reset scenario
function IndexOf(id : WordId) : 0..LISTLEN;
begin
  if id <= 7 then return id;
  elsif id >= 24 then return id - 24;
  elsif id >= 16 then return id - 16;
  else return 0;
  end;
end;

function Expected(s : Scenario; k : Sink) : 0..LISTLEN;
begin
  switch s
    case MIXED:
      switch k
        case EJ0: return 3;
        case ACK1: return 1;
        case GBRX: return 4;
      else
        return 3;
      end;
    case RESET:
      switch k
        case EJ0: return 2;
        case ACK1: return 0;
      else
        return 1;
      end;
    case STREAM, BACKPRESSURE:
      if k = EJ0 then return STREAMLEN; else return 0; end;
    case REPEAT:
      if k = ACK1 then return 0; else return LISTLEN; end;
  end;
  return 0;
end;

-- ROUTE COMPUTE
-- The router computes the route as a word arrives and holds it beside the word. The model
-- recomputes it where it needs it, which gives the same value because it depends only on
-- the word and the input port.

function PosX(r : Router) : 0..7;
begin
  return r + 5;
end;

function PosY(r : Router) : 0..7;
begin
  return 3;
end;

procedure Toward(var route : RouteSet; x, y, dx, dy : 0..7; final : Out);
begin
  if dx < x then route[PW] := true;
  elsif dy < y then route[PS] := true;
  elsif dx > x then route[PE] := true;
  elsif dy > y then route[PN] := true;
  else route[final] := true;
  end;
end;

procedure Route(var route : RouteSet; r : Router; p : Port; id : WordId);
var
  x, y, tx, ty : 0..7;
  onTree : boolean;
begin
  for o : Out do route[o] := false; end;
  x := PosX(r);
  y := PosY(r);
  tx := TagX(id);
  ty := TagY(id);
  if tx < 4 | ty < 4 then
    Toward(route, x, y, tx, ty, OEJ);
  elsif tx = 4 then
    Toward(route, x, y, 3, ty, PE);
  elsif tx < 7 then
    Toward(route, x, y, ty, 3, PN);
  elsif ty < 7 then
    -- acknowledgement words of this model all target (6,3)
    Toward(route, x, y, 6, 3, OACK);
  elsif p = PL then
    route[OBC] := true;
  else
    switch p
      case PN: onTree := y < 3 | (y = 3 & x = 7);
      case PE: onTree := y = 3 & x != 7;
      case PS: onTree := y > 3;
    else
      onTree := false;
    end;
    if onTree then
      route[OBC] := true;
      if y = 3 then
        route[PW] := x > 0;
        route[PS] := true;
        route[PN] := x <= 3;
      elsif y < 3 then
        route[PS] := y > 0;
      else
        route[PN] := y < 7;
      end;
    end;
  end;
end;

function Empty(route : RouteSet) : boolean;
begin
  return forall q : Out do !route[q] end;
end;

-- TOPOLOGY

function DomainOf(r : Router) : Domain;
begin
  if r = 0 then return TILEA; else return TILEB; end;
end;

function Running(o : State; d : Domain) : boolean;
begin
  return o.age[d] >= 0;
end;

function Live(o : State; d : Domain) : boolean;
begin
  return o.age[d] >= IGNORE;
end;

function HasCoord(o : State; d : Domain) : boolean;
begin
  return o.age[d] >= o.coordAge[d];
end;

-- Outputs that lead out of the model go to receivers that always have room. Only broadcast
-- forks may use them.
function Modelled(r : Router; m : Mesh) : boolean;
begin
  return (r = 0 & m = PE) | (r = 1 & (m = PW | m = PE)) | (r = 2 & (m = PW | m = PN));
end;

function Bit(value : 0..15; n : 0..3) : boolean;
var
  v : 0..15;
begin
  v := value;
  for i : 0..3 do
    if i < n then v := v / 2; end;
  end;
  return v % 2 = 1;
end;

-- QUEUES

procedure Push(var f : Fifo; id : WordId; size : 0..CREDITS);
begin
  assert f.count < size "input buffer overflow";
  f.slot[f.count] := id;
  f.count := f.count + 1;
end;

procedure Pop(var f : Fifo);
begin
  for i : 0..CREDITS-2 do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i + 1];
    end;
  end;
  undefine f.slot[f.count - 1];
  f.count := f.count - 1;
end;

procedure Load(var l : Link; id : WordId);
begin
  l.valid := true;
  l.id := id;
end;

procedure Idle(var l : Link);
begin
  l.valid := false;
  undefine l.id;
end;

function SinkDomain(k : Sink) : Domain;
begin
  switch k
    case BC1, BC2, ACK1: return TILEB;
    case GBRX: return GB;
  else
    return TILEA;
  end;
end;

procedure Deliver(var s : State; k : Sink; l : Link);
var
  src : Source;
begin
  assert SentTo(l.id, k) "word at a sink it was not sent to";
  src := SourceOf(l.id);
  if s.scenario = REPEAT & s.again[SinkDomain(k)] then
    if isundefined(s.firstNew[src]) then
      error "word from before a reset delivered after it";
    elsif IndexOf(l.id) < s.firstNew[src] then
      error "word from before a reset delivered after it";
    end;
  end;
  assert l.id > s.last[k][src] "word out of order or duplicated";
  assert s.delivered[k] < Expected(s.scenario, k) "more words at a sink than were sent";
  s.last[k][src] := l.id;
  s.delivered[k] := s.delivered[k] + 1;
end;

procedure ResetRouter(var rs : RouterState);
begin
  for p : Port do
    rs.data[p].count := 0;
    undefine rs.data[p].slot;
    rs.ack[p].count := 0;
    undefine rs.ack[p].slot;
  end;
  for m : Mesh do
    Idle(rs.out[m]);
    rs.credit[m] := 0;
    rs.inCredit[m] := false;
  end;
  Idle(rs.eject);
  Idle(rs.ackOut);
  Idle(rs.stream);
  for o : Out do
    rs.pointer[o] := 0;
    rs.ackPointer[o] := 0;
  end;
  for m : Mesh do rs.owed[m] := CREDITS; end;
end;

function Released(o : State; d : Domain) : boolean;
begin
  if CREDITS_AT_RELEASE then
    return o.age[d] >= 0 & o.age[d] >= o.coordAge[d];
  else
    return o.age[d] >= SETTLE & o.age[d] >= o.coordAge[d];
  end;
end;

-- One pulse a cycle while credits are owed. The count lets a word that leaves the buffer
-- during the initial credits be returned after them instead of merging with one. Entries
-- freed before release are not counted.
procedure ReturnCredit(var owed : 0..CREDITS; var pulse : boolean; before : 0..CREDITS; freed : 0..2; released : boolean);
var
  demand : 0..CREDITS+2;
begin
  if MERGED_CREDITS then
    pulse := freed > 0 | (released & before > 0);
    if released & before > 0 then
      owed := before - 1;
    else
      owed := before;
    end;
  elsif released then
    demand := before + freed;
    pulse := demand > 0;
    assert demand - (pulse ? 1 : 0) <= CREDITS "credit return counter overflow";
    owed := demand - (pulse ? 1 : 0);
  else
    pulse := false;
    owed := before;
  end;
end;

-- ONE CLOCK CYCLE

function EjectWatch(s : Scenario) : Router;
begin
  return 0;
end;

-- The word on the link into an input of a router, as its input register holds it.
function Arrival(o : State; r : Router; p : Port) : Link;
var
  l : Link;
begin
  Idle(l);
  switch r
    case 0: if p = PE then return o.portA; end;
    case 1: if p = PW then return o.portB; elsif p = PE then return o.router[2].out[PW]; end;
    case 2: if p = PW then return o.router[1].out[PE]; elsif p = PN then return o.portGB; end;
  end;
  return l;
end;

procedure Cycle(ready : 0..3);
var
  o         : State;
  r         : Router;
  winner    : array [Out] of Grant;
  ackWinner : array [Out] of Grant;
  passed    : array [Out] of Grant;
  head      : array [Port] of RouteSet;
  ackHead   : array [Port] of RouteSet;
  arrive    : array [Port] of Link;
  route     : array [Port] of RouteSet;
  granted   : array [Port] of boolean;
  ackGranted : array [Port] of boolean;
  pass      : array [Port] of boolean;
  dataRoom  : array [Out] of boolean;
  ackRoom   : array [Out] of boolean;
  ackTaken  : array [Out] of boolean;
  taken     : array [Out] of boolean;
  wanted    : array [Out] of boolean;
  blocked   : array [Out] of boolean;
  fits      : boolean;
  p         : Port;
  ejReady   : boolean;
  bcReady   : boolean;
  creditIn  : boolean;
  send      : boolean;
  id        : WordId;
  freed     : 0..2;
begin
  o := st;

  for rr : Router do
    r := rr;
    if !Running(o, DomainOf(r)) then
      ResetRouter(st.router[r]);
    else
      -- ready signals from the engine
      ejReady := (r != EjectWatch(o.scenario)) | Bit(ready, 0);
      bcReady := (r != 1) | Bit(ready, 1);

      -- output room: a data word needs two credits, an acknowledgement one
      for m : Mesh do
        dataRoom[m] := !Modelled(r, m) | o.router[r].credit[m] >= 2;
        ackRoom[m] := !Modelled(r, m) | o.router[r].credit[m] >= 1;
      end;
      dataRoom[OEJ] := !o.router[r].eject.valid | ejReady;
      dataRoom[OACK] := false;
      dataRoom[OBC] := !o.router[r].stream.valid | bcReady;
      ackRoom[OEJ] := false;
      ackRoom[OACK] := true;
      ackRoom[OBC] := false;

      -- routes of every head and every arriving word
      for pp : Port do
        for q : Out do
          head[pp][q] := false;
          ackHead[pp][q] := false;
          route[pp][q] := false;
        end;
        if o.router[r].data[pp].count > 0 then
          Route(head[pp], r, pp, o.router[r].data[pp].slot[0]);
        end;
        if o.router[r].ack[pp].count > 0 then
          Route(ackHead[pp], r, pp, o.router[r].ack[pp].slot[0]);
        end;
        if pp < PL & Live(o, DomainOf(r)) then
          arrive[pp] := Arrival(o, r, pp);
        else
          Idle(arrive[pp]);
        end;
        if arrive[pp].valid then
          Route(route[pp], r, pp, arrive[pp].id);
        end;
        granted[pp] := false;
        ackGranted[pp] := false;
        pass[pp] := false;
      end;

      for q : Out do
        taken[q] := false;
        ackTaken[q] := false;
        winner[q] := NONE;
        ackWinner[q] := NONE;
        passed[q] := NONE;
        wanted[q] := false;
        blocked[q] := false;
      end;

      -- acknowledgements first, round-robin per output
      for q : Out do
        for k : 0..4 do
          p := (o.router[r].ackPointer[q] + k) % 5;
          if o.router[r].ack[p].count > 0 & ackHead[p][q] then
            if ackRoom[q] then ackTaken[q] := true; end;
            if ackRoom[q] & ackWinner[q] = NONE then
              ackWinner[q] := p;
              ackGranted[p] := true;
              st.router[r].ackPointer[q] := (p + 1) % 5;
            end;
          end;
        end;
      end;

      -- broadcast in fixed order, all outputs or none
      for pp : Port do
        if o.router[r].data[pp].count > 0 & IsBroadcast(o.router[r].data[pp].slot[0]) then
          fits := true;
          for q : Out do
            if head[pp][q] & (!dataRoom[q] | ackTaken[q] | taken[q]) then
              fits := false;
            end;
          end;
          if fits & !(exists b : Port do granted[b] end) then
            granted[pp] := true;
            for q : Out do
              if head[pp][q] then
                taken[q] := true;
                winner[q] := pp;
              end;
            end;
          end;
        end;
      end;

      -- unicast round-robin per output
      for q : Out do
        if !taken[q] & !ackTaken[q] & dataRoom[q] then
          for k : 0..4 do
            p := (o.router[r].pointer[q] + k) % 5;
            if winner[q] = NONE & !granted[p] & o.router[r].data[p].count > 0 then
              if !IsBroadcast(o.router[r].data[p].slot[0]) & head[p][q] then
                winner[q] := p;
                granted[p] := true;
                taken[q] := true;
                st.router[r].pointer[q] := (p + 1) % 5;
              end;
            end;
          end;
        end;
      end;

      -- heads with an empty route are dropped
      for pp : Port do
        if o.router[r].data[pp].count > 0 & Empty(head[pp]) then
          granted[pp] := true;
        end;
      end;

      -- pass-through of arriving words on outputs that no buffered head wants
      for pp : Port do
        for q : Out do
          if (o.router[r].data[pp].count > 0 & head[pp][q]) | (o.router[r].ack[pp].count > 0 & ackHead[pp][q]) then
            wanted[q] := true;
          end;
        end;
      end;
      for pp : Port do
        if arrive[pp].valid then
          if IsAck(arrive[pp].id) then
            fits := o.router[r].ack[pp].count = 0;
          else
            fits := o.router[r].data[pp].count = 0;
          end;
          for q : Out do
            if route[pp][q] & (wanted[q] | (IsAck(arrive[pp].id) ? !ackRoom[q] : !dataRoom[q])) then
              fits := false;
            end;
          end;
          if fits then
            pass[pp] := true;
            for q : Out do
              if route[pp][q] & blocked[q] then
                pass[pp] := false;
              end;
            end;
            for q : Out do
              if route[pp][q] then
                blocked[q] := true;
                if pass[pp] then passed[q] := pp; end;
              end;
            end;
          end;
        end;
      end;

      -- output registers and credit counters
      for m : Mesh do
        send := true;
        if ackWinner[m] != NONE then
          Load(st.router[r].out[m], o.router[r].ack[ackWinner[m]].slot[0]);
        elsif winner[m] != NONE then
          Load(st.router[r].out[m], o.router[r].data[winner[m]].slot[0]);
        elsif passed[m] != NONE then
          Load(st.router[r].out[m], arrive[passed[m]].id);
        else
          send := false;
          Idle(st.router[r].out[m]);
        end;
        assert (ackWinner[m] != NONE ? 1 : 0) + (winner[m] != NONE ? 1 : 0) + (passed[m] != NONE ? 1 : 0) <= 1
          "two words for one output";
        if send & !Modelled(r, m) then
          assert IsBroadcast(st.router[r].out[m].id) "unicast word leaves the model";
        end;
        switch r
          case 0: creditIn := o.creditA;
          case 1: if m = PW then creditIn := o.creditB; else creditIn := o.router[2].inCredit[PW]; end;
          case 2: if m = PW then creditIn := o.router[1].inCredit[PE]; else creditIn := o.creditGB; end;
        end;
        creditIn := creditIn & Live(o, DomainOf(r));
        if Modelled(r, m) then
          assert o.router[r].credit[m] + (creditIn ? 1 : 0) - (send ? 1 : 0) <= CREDITS "credit counter overflow";
          st.router[r].credit[m] := o.router[r].credit[m] - (send ? 1 : 0) + (creditIn ? 1 : 0);
          if send & !IsAck(st.router[r].out[m].id) then
            assert o.router[r].credit[m] >= 2 "data word sent on the last credit";
          end;
        end;
      end;

      -- engine outputs
      if winner[OEJ] != NONE then
        Load(st.router[r].eject, o.router[r].data[winner[OEJ]].slot[0]);
      elsif passed[OEJ] != NONE then
        Load(st.router[r].eject, arrive[passed[OEJ]].id);
      elsif !o.router[r].eject.valid | ejReady then
        Idle(st.router[r].eject);
      end;
      if ackWinner[OACK] != NONE then
        Load(st.router[r].ackOut, o.router[r].ack[ackWinner[OACK]].slot[0]);
      elsif passed[OACK] != NONE then
        Load(st.router[r].ackOut, arrive[passed[OACK]].id);
      else
        Idle(st.router[r].ackOut);
      end;
      if winner[OBC] != NONE then
        Load(st.router[r].stream, o.router[r].data[winner[OBC]].slot[0]);
      elsif passed[OBC] != NONE then
        Load(st.router[r].stream, arrive[passed[OBC]].id);
      elsif !o.router[r].stream.valid | bcReady then
        Idle(st.router[r].stream);
      end;

      -- sinks behind the engine ports
      if o.router[r].eject.valid & ejReady then
        assert r = 0 "word ejected at the wrong engine";
        Deliver(st, EJ0, o.router[r].eject);
      end;
      if o.router[r].ackOut.valid then
        assert r = 1 "acknowledgement at the wrong engine";
        Deliver(st, ACK1, o.router[r].ackOut);
      end;
      if o.router[r].stream.valid & bcReady then
        switch r
          case 0: Deliver(st, BC0, o.router[r].stream);
          case 1: Deliver(st, BC1, o.router[r].stream);
          case 2: Deliver(st, BC2, o.router[r].stream);
        end;
      end;

      -- initial credits, then one credit for every word that leaves either lane
      for m : Mesh do
        freed := (granted[m] ? 1 : 0) + (ackGranted[m] ? 1 : 0) + (pass[m] ? 1 : 0);
        ReturnCredit(st.router[r].owed[m], st.router[r].inCredit[m], o.router[r].owed[m],
                     freed, Released(o, DomainOf(r)));
      end;

      -- buffers: pop the winners, then write the arriving words that did not pass
      for pp : Port do
        if granted[pp] then
          Pop(st.router[r].data[pp]);
        end;
        if ackGranted[pp] then
          Pop(st.router[r].ack[pp]);
        end;
        if arrive[pp].valid & !pass[pp] then
          if IsAck(arrive[pp].id) then
            Push(st.router[r].ack[pp], arrive[pp].id, CREDITS);
          else
            Push(st.router[r].data[pp], arrive[pp].id, DEPTH);
          end;
        end;
      end;

      -- local inject
      if isundefined(o.delay[r]) & HasCoord(o, DomainOf(r)) & o.next[r] < ListLength(o.scenario, r) then
        id := ListWord(o.scenario, r, o.next[r]);
        if IsAck(id) & o.router[r].ack[PL].count < INJECT then
          Push(st.router[r].ack[PL], id, INJECT);
          st.next[r] := o.next[r] + 1;
        elsif !IsAck(id) & o.router[r].data[PL].count < INJECT then
          Push(st.router[r].data[PL], id, INJECT);
          st.next[r] := o.next[r] + 1;
        end;
      end;
    end;
  end;

  -- TILE EDGE PORT REGISTERS
  if Running(o, TILEA) then
    st.portA := o.router[1].out[PW];
    st.creditA := o.router[1].inCredit[PW];
  else
    Idle(st.portA);
    st.creditA := false;
  end;
  if Running(o, TILEB) then
    st.portB := o.router[0].out[PE];
    st.creditB := o.router[0].inCredit[PE];
    st.portGB := o.gbOut;
    st.creditGB := o.gbReturn;
  else
    Idle(st.portB);
    Idle(st.portGB);
    st.creditB := false;
    st.creditGB := false;
  end;

  -- GB CHANNEL
  -- The GB keeps the router's rules on its side of the channel.
  if Running(o, GB) then
    st.gbCreditReg := o.router[2].inCredit[PN];
    st.gbCredit := o.gbCredit + (o.gbCreditReg & Live(o, GB) ? 1 : 0);
    if isundefined(o.delay[3]) & o.gbCredit >= 2 & o.next[3] < ListLength(o.scenario, 3) then
      Load(st.gbOut, ListWord(o.scenario, 3, o.next[3]));
      st.next[3] := o.next[3] + 1;
      st.gbCredit := st.gbCredit - 1;
    else
      Idle(st.gbOut);
    end;
    assert st.gbCredit <= CREDITS "GB credit counter overflow";
    if Live(o, GB) then
      st.gbRx := o.router[2].out[PN];
    else
      Idle(st.gbRx);
    end;
    if o.gbRx.valid then
      Deliver(st, GBRX, o.gbRx);
    end;
    ReturnCredit(st.gbOwed, st.gbReturn, o.gbOwed, o.gbRx.valid ? 1 : 0, Released(o, GB));
  else
    Idle(st.gbOut);
    Idle(st.gbRx);
    st.gbCredit := 0;
    st.gbCreditReg := false;
    st.gbReturn := false;
    st.gbOwed := CREDITS;
  end;

  -- THROUGHPUT WATCH
  if o.router[1].out[PW].valid & o.scenario = STREAM then
    st.edgeWords := o.edgeWords + 1;
  end;
  if o.scenario = STREAM & o.edgeWords > 0 & o.edgeWords < STREAMLEN then
    assert o.router[1].out[PW].valid "bubble on the tile edge link";
  end;

  -- SOURCE START
  for k : Source do
    if !isundefined(o.delay[k]) then
      if o.delay[k] = 1 then
        undefine st.delay[k];
      else
        st.delay[k] := o.delay[k] - 1;
      end;
    end;
  end;

  -- RESET RELEASE
  for d : Domain do
    if o.age[d] < SETTLE then
      st.age[d] := o.age[d] + 1;
    end;
  end;

  -- RESET IN MID-TRAFFIC
  -- Words already delivered at a sink belong to the run before; the sink starts counting
  -- again, and a source's words from its reset on are the new ones.
  for d : Domain do
    if !isundefined(o.resetIn[d]) then
      if o.resetIn[d] = 0 then
        undefine st.resetIn[d];
        st.age[d] := -PULSE;
        st.again[d] := true;
        for k : Sink do
          if SinkDomain(k) = d then
            for src : Source do st.last[k][src] := -1; end;
            st.delivered[k] := 0;
          end;
        end;
        for k : Source do
          if (k = 3 & d = GB) | (k < 3 & DomainOf(k) = d) then
            st.firstNew[k] := st.next[k];
          end;
        end;
      else
        st.resetIn[d] := o.resetIn[d] - 1;
      end;
    end;
  end;
end;

-- START

procedure Start(s : Scenario; ageA, ageB, ageGB : Age; coordA, coordB : 0..LATE);
begin
  undefine st;
  st.scenario := s;
  for r : Router do
    ResetRouter(st.router[r]);
  end;
  st.age[TILEA] := ageA;
  st.age[TILEB] := ageB;
  st.age[GB] := ageGB;
  st.coordAge[TILEA] := coordA;
  st.coordAge[TILEB] := coordB;
  st.coordAge[GB] := 0;
  undefine st.resetIn;
  for d : Domain do st.again[d] := false; end;
  undefine st.firstNew;
  Idle(st.portA);
  Idle(st.portB);
  Idle(st.portGB);
  st.creditA := false;
  st.creditB := false;
  st.creditGB := false;
  Idle(st.gbOut);
  st.gbCredit := 0;
  st.gbCreditReg := false;
  Idle(st.gbRx);
  st.gbReturn := false;
  st.gbOwed := CREDITS;
  for k : Source do
    st.next[k] := 0;
    undefine st.delay[k];
  end;
  for k : Sink do
    for src : Source do
      st.last[k][src] := -1;
    end;
    st.delivered[k] := 0;
  end;
  st.edgeWords := 0;
end;

-- Mixed traffic starts out of reset with the initial credits still to return. Each source
-- starts after 0 to 3 cycles and then injects whenever it can.
ruleset d0 : 0..3; d1 : 0..3; d2 : 0..3; d3 : 0..3 do
  startstate "mixed traffic"
  begin
    Start(MIXED, SETTLE, SETTLE, SETTLE, 0, 0);
    if d0 > 0 then st.delay[0] := d0; end;
    if d1 > 0 then st.delay[1] := d1; end;
    if d2 > 0 then st.delay[2] := d2; end;
    if d3 > 0 then st.delay[3] := d3; end;
  end;
end;

-- Traffic in both directions on every modelled link, then a reset of PULSE cycles that
-- reaches the three domains up to SKEW cycles apart, after `when` cycles of traffic.
ruleset a : 0..SKEW; b : 0..SKEW; g : 0..SKEW; when : 0..3 do
  startstate "reset in mid-traffic"
  begin
    Start(REPEAT, SETTLE, SETTLE, SETTLE, 0, 0);
    if a = 0 | b = 0 | g = 0 then
      st.resetIn[TILEA] := 6 + when + a;
      st.resetIn[TILEB] := 6 + when + b;
      st.resetIn[GB] := 6 + when + g;
    else
      st.resetIn[TILEA] := 6 + when;
      st.resetIn[TILEB] := 6 + when;
      st.resetIn[GB] := 6 + when;
    end;
  end;
end;

startstate "stream"
begin
  Start(STREAM, 0, 0, 0, 0, 0);
end;

startstate "stream with eject back-pressure"
begin
  Start(BACKPRESSURE, SETTLE, SETTLE, SETTLE, 0, 0);
end;

-- Every skew up to SKEW between the three domains, with early and late coordinates.
ruleset a : 0..SKEW; b : 0..SKEW; g : 0..SKEW; ca : 0..1; cb : 0..1 do
  startstate "reset release"
  begin
    if a = 0 | b = 0 | g = 0 then
      Start(RESET, -a, -b, -g, ca * LATE, cb * LATE);
    else
      Start(RESET, 0, 0, 0, 0, 0);
    end;
  end;
end;

-- TRANSITIONS

-- new words a sink must receive after the reset
function NewFor(k : Sink) : 0..LISTLEN;
begin
  switch k
    case EJ0: return RUN - st.firstNew[1];
    case GBRX: return RUN - st.firstNew[2];
    case BC0, BC1, BC2: return RUN - st.firstNew[3];
  else
    return 0;
  end;
end;

function Finished() : boolean;
begin
  if st.scenario = REPEAT then
    return (forall d : Domain do st.again[d] & st.age[d] >= 0 end)
      & (forall k : Source do st.next[k] = ListLength(st.scenario, k) end)
      & (forall k : Sink do st.delivered[k] = NewFor(k) end);
  end;
  return (forall k : Source do st.next[k] = ListLength(st.scenario, k) end)
    & (forall k : Sink do st.delivered[k] = Expected(st.scenario, k) end);
end;

-- In mixed traffic the (5,3) eject and the (6,3) stream buffer may refuse a word in any
-- cycle, and with back-pressure the (5,3) eject may. Refusals of nothing are left out.
function Choice(ready : 0..3) : boolean;
begin
  switch st.scenario
    case MIXED:
      return (Bit(ready, 0) | st.router[0].eject.valid) & (Bit(ready, 1) | st.router[1].stream.valid);
    case BACKPRESSURE:
      return (Bit(ready, 0) | st.router[0].eject.valid) & Bit(ready, 1);
  else
    return ready = 3;
  end;
end;

ruleset ready : 0..3 do
  rule "clock"
    !Finished() & Choice(ready)
  ==>
  begin
    Cycle(ready);
  end;
end;

-- PROPERTIES

-- Both ends of a link have left the same reset and its first IGNORE cycles, so nothing from
-- before the reset is still on the way.
function Settled(x, y : Domain) : boolean;
begin
  return st.age[x] >= IGNORE & st.age[y] >= IGNORE & st.again[x] = st.again[y];
end;

function Lanes(rs : RouterState; m : Mesh) : 0..2*CREDITS;
begin
  return rs.data[m].count + rs.ack[m].count + rs.owed[m] + (rs.inCredit[m] ? 1 : 0);
end;

invariant "credits conserved on (5,3) east"
  Settled(TILEA, TILEB)
  -> st.router[0].credit[PE] + (st.router[0].out[PE].valid ? 1 : 0) + (st.portB.valid ? 1 : 0)
     + Lanes(st.router[1], PW) + (st.creditA ? 1 : 0) = CREDITS;

invariant "credits conserved on (6,3) west"
  Settled(TILEA, TILEB)
  -> st.router[1].credit[PW] + (st.router[1].out[PW].valid ? 1 : 0) + (st.portA.valid ? 1 : 0)
     + Lanes(st.router[0], PE) + (st.creditB ? 1 : 0) = CREDITS;

invariant "credits conserved on (6,3) east"
  st.age[TILEB] >= 0
  -> st.router[1].credit[PE] + (st.router[1].out[PE].valid ? 1 : 0) + Lanes(st.router[2], PW) = CREDITS;

invariant "credits conserved on (7,3) west"
  st.age[TILEB] >= 0
  -> st.router[2].credit[PW] + (st.router[2].out[PW].valid ? 1 : 0) + Lanes(st.router[1], PE) = CREDITS;

invariant "credits conserved on the GB channel into (7,3)"
  Settled(GB, TILEB)
  -> st.gbCredit + (st.gbOut.valid ? 1 : 0) + (st.portGB.valid ? 1 : 0)
     + Lanes(st.router[2], PN) + (st.gbCreditReg ? 1 : 0) = CREDITS;

invariant "credits conserved on the GB channel out of (7,3)"
  Settled(GB, TILEB)
  -> st.router[2].credit[PN] + (st.router[2].out[PN].valid ? 1 : 0) + (st.gbRx.valid ? 1 : 0)
     + st.gbOwed + (st.gbReturn ? 1 : 0) + (st.creditGB ? 1 : 0) = CREDITS;

-- COVERAGE

function Requests(r : Router; q : Out) : 0..5;
var
  n : 0..5;
  route : RouteSet;
begin
  n := 0;
  for p : Port do
    if st.router[r].data[p].count > 0 then
      Route(route, r, p, st.router[r].data[p].slot[0]);
      if route[q] & !IsBroadcast(st.router[r].data[p].slot[0]) then n := n + 1; end;
    end;
  end;
  return n;
end;

cover "two unicast heads want (6,3) west"
  Requests(1, PW) >= 2;

cover "broadcast and unicast heads at (6,3) both want west"
  st.router[1].data[PE].count > 0 & IsBroadcast(st.router[1].data[PE].slot[0]) & Requests(1, PW) >= 1;

cover "broadcast head at (6,3) waits for the stream buffer while west has credit"
  st.router[1].data[PE].count > 0 & IsBroadcast(st.router[1].data[PE].slot[0])
  & st.router[1].stream.valid & st.router[1].credit[PW] >= 2;

cover "acknowledgement waits at (7,3) while west holds one credit"
  st.router[2].ack[PL].count > 0 & st.router[2].credit[PW] = 1;

cover "(6,3) west holds one credit, kept for acknowledgements"
  st.router[1].credit[PW] = 1 & st.router[1].data[PL].count > 0;

cover "input buffer of (5,3) east full"
  st.router[0].data[PE].count = DEPTH;

cover "a word leaves a buffer during the initial credits"
  exists r : Router do exists m : Mesh do
    st.router[r].owed[m] > 0 & st.router[r].owed[m] < CREDITS & st.router[r].data[m].count > 0 end end;

liveness "every word reaches every sink it is sent to"
  Finished();
