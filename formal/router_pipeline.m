const
  DEPTH     : 6;    -- input buffer entries (BUF_DEPTH)
  INJECT    : 2;    -- inject buffer entries
  SKEW      : 7;    -- worst release skew between reset domains
  SETTLE    : 8;    -- cycles out of reset before a receiver returns credits
  LATE      : 10;   -- latest arrival of the coordinates after release
  STREAMLEN : 12;   -- words of the throughput scenario
  RUN       : 8;    -- words of each source in the reset scenario
  PULSE     : 16;   -- shortest reset at any tile and at the GB
  WORDS     : 24 + STREAMLEN;
  LISTLEN   : STREAMLEN;

  -- Seeded fault and counterexample, both false for the real model.
  CREDITS_AT_RELEASE : false;
  MERGED_CREDITS     : false;

  -- port and output numbers
  PN : 0;  PE : 1;  PS : 2;  PW : 3;  PL : 4;
  OEJ : 4;  OACK : 5;  OBC : 6;
  NONE : 5;

type
  Router   : 0..2;                 -- engines (2,3) and (3,3) in tile A, (4,3) in tile B
  Port     : 0..4;                 -- N, E, S, W, local
  Out      : 0..6;                 -- N, E, S, W, eject, ack, stream
  Mesh     : 0..3;
  Grant    : 0..5;                 -- winning port, or NONE
  WordId   : 0..WORDS-1;
  Source   : 0..3;                 -- injects of the three routers, then the GB
  Sink     : enum { EJ0, EJ2, ACK1, BC0, BC1, BC2, GBRX };
  Domain   : enum { TILEA, TILEB, GB };
  Scenario : enum { MIXED, RESET, STREAM, BACKPRESSURE, REPEAT };
  Age      : -SKEW-PULSE..LATE;     -- cycles since release, negative in reset

  -- The router holds the route beside each word. The model recomputes it at the head,
  -- which gives the same value because it depends only on the word and the input port.
  Entry : record
    id     : WordId;
    orient : 0..1;                 -- tag[0] as held in the buffer
  end;

  RouteSet : array [Out] of boolean;

  Fifo : record
    count : 0..DEPTH;
    slot  : array [0..DEPTH-1] of Entry;
  end;

  Link : record                    -- a register that carries one word for one cycle
    valid  : boolean;
    id     : WordId;
    orient : 0..1;
  end;

  RouterState : record
    buffer   : array [Port] of Fifo;
    out      : array [Mesh] of Link;
    credit   : array [Mesh] of 0..DEPTH;
    inCredit : array [Mesh] of boolean;
    eject    : Link;
    ack      : Link;
    stream   : Link;
    pointer  : array [Out] of Port;
    owed     : array [Mesh] of 0..DEPTH; -- credits still to return on each input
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
    portA       : Link;            -- tile A, word from (4,3) to (3,3)
    portB       : Link;            -- tile B, word from (3,3) to (4,3)
    portGB      : Link;            -- tile B, word from the GB channel
    creditA     : boolean;         -- tile A, credit for (3,3) east
    creditB     : boolean;         -- tile B, credit for (4,3) west
    creditGB    : boolean;         -- tile B, credit for (4,3) north

    -- GB channel 4
    gbOut       : Link;
    gbCredit    : 0..DEPTH;
    gbCreditReg : boolean;
    gbRx        : Link;
    gbReturn    : boolean;
    gbOwed      : 0..DEPTH;

    -- sources and sinks
    next      : array [Source] of 0..LISTLEN;
    delay     : array [Source] of 0..3;  -- cycles before a source starts, then undefined
    last      : array [Sink] of array [Source] of -1..WORDS-1;
    delivered : array [Sink] of 0..LISTLEN;
    edgeWords : 0..STREAMLEN;      -- words seen on the (3,3) east output register
  end;

var
  st : State;

-- WORD TABLE
-- Broadcast B0 to B7 from the GB (ids 0 to 7), E0 and E1 from (2,3) to GB channel 4, F0
-- and F1 from (3,3) to channel 4, G0 from (3,3) to engine (2,3), W0 and W1 from (4,3) to
-- engine (2,3), A0 an acknowledgement from (4,3) for node 1 of (3,3), H0 to H7 from (4,3)
-- to channel 4, S0 onwards from (3,3) to engine (4,3).

function IsBroadcast(id : WordId) : boolean;
begin
  return id <= 7;
end;

function TagX(id : WordId) : 0..7;
begin
  if id <= 7 then return 7;
  elsif id <= 11 | (id >= 16 & id <= 23) then return 5;
  elsif id <= 14 then return 2;
  elsif id = 15 then return 6;
  else return 4;
  end;
end;

function TagY(id : WordId) : 0..7;
begin
  if id <= 11 | (id >= 15 & id <= 23) then return 4; else return 3; end;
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
  elsif id <= 14 then return k = EJ0;
  elsif id = 15 then return k = ACK1;
  else return k = EJ2;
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
        case EJ2: return 0;
        case ACK1: return 1;
        case GBRX: return 4;
      else
        return 3;
      end;
    case RESET:
      switch k
        case EJ0: return 2;
        case ACK1, EJ2: return 0;
      else
        return 1;
      end;
    case STREAM, BACKPRESSURE:
      if k = EJ2 then return STREAMLEN; else return 0; end;
    case REPEAT:
      return LISTLEN;
  end;
  return 0;
end;

-- ROUTE COMPUTE
-- The route is computed when a word is written into an input buffer and is held beside it.

function PosX(r : Router) : 0..7;
begin
  return r + 2;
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

function EntryOrient(r : Router; p : Port; orient : 0..1) : 0..1;
begin
  if p = PE & PosX(r) = 3 & PosY(r) >= 4 then return 0;
  elsif p = PN & PosY(r) = 3 & PosX(r) >= 4 then return 1;
  else return orient;
  end;
end;

procedure Route(var route : RouteSet; r : Router; p : Port; id : WordId; orient : 0..1);
var
  x, y, tx, ty : 0..7;
  channel : 0..7;
begin
  for o : Out do route[o] := false; end;
  x := PosX(r);
  y := PosY(r);
  tx := TagX(id);
  ty := TagY(id);
  if tx < 4 | ty < 4 then
    Toward(route, x, y, tx, ty, OEJ);
  elsif tx < 6 then
    channel := (tx % 2) * 4 + ty % 4;
    if channel < 4 then
      Toward(route, x, y, 3, 4 + channel, PE);
    else
      Toward(route, x, y, channel, 3, PN);
    end;
  elsif tx = 6 then
    -- acknowledgement words of this model all target (3,3)
    Toward(route, x, y, 3, 3, OACK);
  elsif p = PL then
    route[OBC] := true;
  else
    route[OBC] := true;
    if orient = 0 then
      if x = 3 then
        route[PN] := y < 7;
        route[PS] := y > 0;
        route[PW] := true;
        route[PE] := y <= 3;
      elsif x < 3 then
        route[PW] := x > 0;
      else
        route[PE] := x < 7;
      end;
    else
      if y = 3 then
        route[PW] := x > 0;
        route[PE] := x < 7;
        route[PS] := true;
        route[PN] := x <= 3;
      elsif y < 3 then
        route[PS] := y > 0;
      else
        route[PN] := y < 7;
      end;
    end;
    if p < 4 then
      route[p] := false;
    end;
  end;
end;

-- TOPOLOGY

function DomainOf(r : Router) : Domain;
begin
  if r = 2 then return TILEB; else return TILEA; end;
end;

function Running(o : State; d : Domain) : boolean;
begin
  return o.age[d] >= 0;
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

procedure Push(var f : Fifo; e : Entry);
begin
  assert f.count < DEPTH "input buffer overflow";
  f.slot[f.count] := e;
  f.count := f.count + 1;
end;

procedure Pop(var f : Fifo);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i + 1];
    end;
  end;
  undefine f.slot[f.count - 1];
  f.count := f.count - 1;
end;

procedure Arrive(var f : Fifo; l : Link; r : Router; p : Port);
var
  e : Entry;
begin
  if l.valid then
    e.id := l.id;
    e.orient := EntryOrient(r, p, l.orient);
    Push(f, e);
  end;
end;

procedure Load(var l : Link; valid : boolean; e : Entry);
begin
  l.valid := valid;
  if valid then
    l.id := e.id;
    l.orient := e.orient;
  else
    undefine l.id;
    undefine l.orient;
  end;
end;

procedure Idle(var l : Link);
begin
  l.valid := false;
  undefine l.id;
  undefine l.orient;
end;

function SinkDomain(k : Sink) : Domain;
begin
  switch k
    case EJ2, BC2: return TILEB;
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
  if IsBroadcast(l.id) then
    assert l.orient = 1 "broadcast word without the H orientation";
  end;
  s.last[k][src] := l.id;
  s.delivered[k] := s.delivered[k] + 1;
end;

procedure ResetRouter(var rs : RouterState);
begin
  for p : Port do
    rs.buffer[p].count := 0;
    undefine rs.buffer[p].slot;
  end;
  for m : Mesh do
    Idle(rs.out[m]);
    rs.credit[m] := 0;
    rs.inCredit[m] := false;
  end;
  Idle(rs.eject);
  Idle(rs.ack);
  Idle(rs.stream);
  for o : Out do rs.pointer[o] := 0; end;
  for m : Mesh do rs.owed[m] := DEPTH; end;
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
-- during the initial credits be returned after them instead of merging with one.
procedure ReturnCredit(var owed : 0..DEPTH; var pulse : boolean; before : 0..DEPTH; pop, released : boolean);
var
  demand : 0..DEPTH+1;
begin
  demand := before + (pop ? 1 : 0);
  if MERGED_CREDITS then
    pulse := pop | (released & before > 0);
    if released & before > 0 then
      owed := before - 1;
    else
      owed := before;
    end;
  else
    pulse := released & demand > 0;
    owed := demand - (pulse ? 1 : 0);
  end;
end;

-- ONE CLOCK CYCLE

function EjectWatch(s : Scenario) : Router;
begin
  if s = BACKPRESSURE then return 2; else return 0; end;
end;

procedure Cycle(ready : 0..3);
var
  o        : State;
  r        : Router;
  winner   : array [Out] of Grant;
  head     : array [Port] of RouteSet;
  granted  : array [Port] of boolean;
  avail    : array [Out] of boolean;
  taken    : array [Out] of boolean;
  all      : boolean;
  p        : Port;
  ejReady  : boolean;
  bcReady  : boolean;
  creditIn : boolean;
  e        : Entry;
  word     : Link;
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

      -- output availability
      for m : Mesh do
        avail[m] := !Modelled(r, m) | o.router[r].credit[m] > 0;
      end;
      avail[OEJ] := !o.router[r].eject.valid | ejReady;
      avail[OACK] := true;
      avail[OBC] := !o.router[r].stream.valid | bcReady;

      -- route of every head
      for pp : Port do
        if o.router[r].buffer[pp].count > 0 then
          Route(head[pp], r, pp, o.router[r].buffer[pp].slot[0].id, o.router[r].buffer[pp].slot[0].orient);
        else
          for q : Out do head[pp][q] := false; end;
        end;
      end;

      -- allocation: broadcast in fixed order, all outputs or none
      for q : Out do
        taken[q] := false;
        winner[q] := NONE;
      end;
      for pp : Port do
        granted[pp] := false;
      end;
      for pp : Port do
        if o.router[r].buffer[pp].count > 0 & head[pp][OBC] then
          all := true;
          for q : Out do
            if head[pp][q] & (!avail[q] | taken[q]) then
              all := false;
            end;
          end;
          if all then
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

      -- allocation: unicast round-robin per output
      for q : Out do
        if !taken[q] & avail[q] then
          for k : 0..4 do
            p := (o.router[r].pointer[q] + k) % 5;
            if winner[q] = NONE & !granted[p] & o.router[r].buffer[p].count > 0 then
              if !head[p][OBC] & head[p][q] then
                winner[q] := p;
                granted[p] := true;
                taken[q] := true;
                st.router[r].pointer[q] := (p + 1) % 5;
              end;
            end;
          end;
        end;
      end;

      -- output registers and credit counters
      for m : Mesh do
        if winner[m] != NONE then
          e := o.router[r].buffer[winner[m]].slot[0];
          Load(st.router[r].out[m], true, e);
          if !Modelled(r, m) then
            assert head[winner[m]][OBC] "unicast word leaves the model";
          end;
        else
          Idle(st.router[r].out[m]);
        end;
        switch r
          case 0: creditIn := o.router[1].inCredit[PW];
          case 1: if m = PW then creditIn := o.router[0].inCredit[PE]; else creditIn := o.creditA; end;
          case 2: if m = PW then creditIn := o.creditB; else creditIn := o.creditGB; end;
        end;
        if Modelled(r, m) then
          st.router[r].credit[m] := o.router[r].credit[m] - (winner[m] != NONE ? 1 : 0) + (creditIn ? 1 : 0);
          assert st.router[r].credit[m] <= DEPTH "credit counter overflow";
        end;
      end;

      if winner[OEJ] != NONE then
        Load(st.router[r].eject, true, o.router[r].buffer[winner[OEJ]].slot[0]);
      elsif !o.router[r].eject.valid | ejReady then
        Idle(st.router[r].eject);
      end;
      if winner[OACK] != NONE then
        Load(st.router[r].ack, true, o.router[r].buffer[winner[OACK]].slot[0]);
      else
        Idle(st.router[r].ack);
      end;
      if winner[OBC] != NONE then
        Load(st.router[r].stream, true, o.router[r].buffer[winner[OBC]].slot[0]);
      elsif !o.router[r].stream.valid | bcReady then
        Idle(st.router[r].stream);
      end;

      -- sinks behind the engine ports
      if o.router[r].eject.valid & ejReady then
        switch r
          case 0: Deliver(st, EJ0, o.router[r].eject);
          case 1: error "word ejected at (3,3)";
          case 2: Deliver(st, EJ2, o.router[r].eject);
        end;
      end;
      if o.router[r].ack.valid then
        assert r = 1 "acknowledgement at the wrong engine";
        Deliver(st, ACK1, o.router[r].ack);
      end;
      if o.router[r].stream.valid & bcReady then
        switch r
          case 0: Deliver(st, BC0, o.router[r].stream);
          case 1: Deliver(st, BC1, o.router[r].stream);
          case 2: Deliver(st, BC2, o.router[r].stream);
        end;
      end;

      -- initial credits, then one credit for every word that leaves an input buffer
      for m : Mesh do
        ReturnCredit(st.router[r].owed[m], st.router[r].inCredit[m], o.router[r].owed[m],
                     granted[m], Released(o, DomainOf(r)));
      end;

      -- buffers: pop the winners, then write the arriving words
      for pp : Port do
        if granted[pp] then
          Pop(st.router[r].buffer[pp]);
        end;
      end;
      switch r
        case 0:
          Arrive(st.router[0].buffer[PE], o.router[1].out[PW], 0, PE);
        case 1:
          Arrive(st.router[1].buffer[PW], o.router[0].out[PE], 1, PW);
          Arrive(st.router[1].buffer[PE], o.portA, 1, PE);
        case 2:
          Arrive(st.router[2].buffer[PW], o.portB, 2, PW);
          Arrive(st.router[2].buffer[PN], o.portGB, 2, PN);
      end;

      -- local inject
      if isundefined(o.delay[r]) & HasCoord(o, DomainOf(r)) & o.router[r].buffer[PL].count < INJECT
         & o.next[r] < ListLength(o.scenario, r) then
        word.valid := true;
        word.id := ListWord(o.scenario, r, o.next[r]);
        word.orient := 0;
        Arrive(st.router[r].buffer[PL], word, r, PL);
        st.next[r] := o.next[r] + 1;
      end;
    end;
  end;

  -- TILE EDGE PORT REGISTERS
  if Running(o, TILEA) then
    st.portA := o.router[2].out[PW];
    st.creditA := o.router[2].inCredit[PW];
  else
    Idle(st.portA);
    st.creditA := false;
  end;
  if Running(o, TILEB) then
    st.portB := o.router[1].out[PE];
    st.creditB := o.router[1].inCredit[PE];
    st.portGB := o.gbOut;
    st.creditGB := o.gbReturn;
  else
    Idle(st.portB);
    Idle(st.portGB);
    st.creditB := false;
    st.creditGB := false;
  end;

  -- GB CHANNEL
  if Running(o, GB) then
    st.gbCreditReg := o.router[2].inCredit[PN];
    st.gbCredit := o.gbCredit + (o.gbCreditReg ? 1 : 0);
    if isundefined(o.delay[3]) & o.gbCredit > 0 & o.next[3] < ListLength(o.scenario, 3) then
      st.gbOut.valid := true;
      st.gbOut.id := ListWord(o.scenario, 3, o.next[3]);
      st.gbOut.orient := 0;
      st.next[3] := o.next[3] + 1;
      st.gbCredit := st.gbCredit - 1;
    else
      Idle(st.gbOut);
    end;
    assert st.gbCredit <= DEPTH "GB credit counter overflow";
    st.gbRx := o.router[2].out[PN];
    if o.gbRx.valid then
      Deliver(st, GBRX, o.gbRx);
    end;
    ReturnCredit(st.gbOwed, st.gbReturn, o.gbOwed, o.gbRx.valid, Released(o, GB));
  else
    Idle(st.gbOut);
    Idle(st.gbRx);
    st.gbCredit := 0;
    st.gbCreditReg := false;
    st.gbReturn := false;
    st.gbOwed := DEPTH;
  end;

  -- THROUGHPUT WATCH
  if o.router[1].out[PE].valid & o.scenario = STREAM then
    st.edgeWords := o.edgeWords + 1;
  end;
  if o.scenario = STREAM & o.edgeWords > 0 & o.edgeWords < STREAMLEN then
    assert o.router[1].out[PE].valid "bubble on the tile edge link";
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
    if o.age[d] < LATE then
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
  st.gbOwed := DEPTH;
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
    Start(MIXED, LATE, LATE, LATE, 0, 0);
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
    Start(REPEAT, LATE, LATE, LATE, 0, 0);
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
  Start(BACKPRESSURE, LATE, LATE, LATE, 0, 0);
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
    case EJ2: return RUN - st.firstNew[1];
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

-- In mixed traffic the (2,3) eject and the (3,3) stream buffer may refuse a word in any
-- cycle, and with back-pressure the (4,3) eject may. Refusals of nothing are left out.
function Choice(ready : 0..3) : boolean;
begin
  switch st.scenario
    case MIXED:
      return (Bit(ready, 0) | st.router[0].eject.valid) & (Bit(ready, 1) | st.router[1].stream.valid);
    case BACKPRESSURE:
      return (Bit(ready, 0) | st.router[2].eject.valid) & Bit(ready, 1);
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

invariant "credits conserved on (3,3) east"
  (st.age[TILEA] >= 0 & st.age[TILEB] >= 0)
  -> st.router[1].credit[PE] + (st.router[1].out[PE].valid ? 1 : 0) + (st.portB.valid ? 1 : 0)
     + st.router[2].buffer[PW].count + st.router[2].owed[PW]
     + (st.router[2].inCredit[PW] ? 1 : 0) + (st.creditA ? 1 : 0) = DEPTH;

invariant "credits conserved on (4,3) west"
  (st.age[TILEA] >= 0 & st.age[TILEB] >= 0)
  -> st.router[2].credit[PW] + (st.router[2].out[PW].valid ? 1 : 0) + (st.portA.valid ? 1 : 0)
     + st.router[1].buffer[PE].count + st.router[1].owed[PE]
     + (st.router[1].inCredit[PE] ? 1 : 0) + (st.creditB ? 1 : 0) = DEPTH;

invariant "credits conserved on (2,3) east"
  st.age[TILEA] >= 0
  -> st.router[0].credit[PE] + (st.router[0].out[PE].valid ? 1 : 0)
     + st.router[1].buffer[PW].count + st.router[1].owed[PW] + (st.router[1].inCredit[PW] ? 1 : 0) = DEPTH;

invariant "credits conserved on (3,3) west"
  st.age[TILEA] >= 0
  -> st.router[1].credit[PW] + (st.router[1].out[PW].valid ? 1 : 0)
     + st.router[0].buffer[PE].count + st.router[0].owed[PE] + (st.router[0].inCredit[PE] ? 1 : 0) = DEPTH;

invariant "credits conserved on the GB channel into (4,3)"
  (st.age[GB] >= 0 & st.age[TILEB] >= 0)
  -> st.gbCredit + (st.gbOut.valid ? 1 : 0) + (st.portGB.valid ? 1 : 0)
     + st.router[2].buffer[PN].count + st.router[2].owed[PN]
     + (st.router[2].inCredit[PN] ? 1 : 0) + (st.gbCreditReg ? 1 : 0) = DEPTH;

invariant "credits conserved on the GB channel out of (4,3)"
  (st.age[GB] >= 0 & st.age[TILEB] >= 0)
  -> st.router[2].credit[PN] + (st.router[2].out[PN].valid ? 1 : 0) + (st.gbRx.valid ? 1 : 0)
     + st.gbOwed + (st.gbReturn ? 1 : 0) + (st.creditGB ? 1 : 0) = DEPTH;

-- COVERAGE

function Requests(r : Router; q : Out) : 0..5;
var
  n : 0..5;
  route : RouteSet;
begin
  n := 0;
  for p : Port do
    if st.router[r].buffer[p].count > 0 then
      Route(route, r, p, st.router[r].buffer[p].slot[0].id, st.router[r].buffer[p].slot[0].orient);
      if route[q] & !route[OBC] then n := n + 1; end;
    end;
  end;
  return n;
end;

cover "two unicast heads want (3,3) east"
  Requests(1, PE) >= 2;

cover "broadcast and unicast heads at (4,3) both want west"
  st.router[2].buffer[PN].count > 0 & Requests(2, PW) >= 1;

cover "broadcast head at (3,3) waits for the stream buffer while west has credit"
  st.router[1].buffer[PE].count > 0 & IsBroadcast(st.router[1].buffer[PE].slot[0].id)
  & st.router[1].stream.valid & st.router[1].credit[PW] > 0;

cover "input buffer of (4,3) west full"
  st.router[2].buffer[PW].count = DEPTH;

cover "(3,3) east out of credits with a word waiting"
  st.router[1].credit[PE] = 0 & st.router[1].buffer[PL].count > 0;

cover "a word leaves a buffer during the initial credits"
  exists r : Router do exists m : Mesh do
    st.router[r].owed[m] > 0 & st.router[r].owed[m] < DEPTH & st.router[r].buffer[m].count > 0 end end;

liveness "every word reaches every sink it is sent to"
  Finished();
