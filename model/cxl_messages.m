-- ===========================================================================
-- cxl_messages.m  CXL link agents checked against the transition table
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

const
  LINE_COUNT  : 2;
  DEPTH       : 4;
  VALUE_COUNT : 2;

  -- AMENDED selects the changed rows of the model check findings, and
  -- false gives the transition table as the interface states it
  AMENDED     : true;

type
  Line    : scalarset(LINE_COUNT);
  Value   : scalarset(VALUE_COUNT);
  Slot    : 0..DEPTH-1;
  Fill    : 0..DEPTH;
  State   : enum { I, S, E, M };
  Domain  : enum { CACHE_DOMAIN, MEM_DOMAIN };
  Class   : 0..15;

  Opcode : enum {
    RdCurr, RdShared, RdOwn, CleanEvict, DirtyEvict,
    RspIHitI, RspIHitSE, RspSHitSE, RspIFwdM,
    D2HData,
    SnpInv, SnpData, SnpCur,
    GO_I, GO_S, GO_E, GO_M, GO_WritePull,
    H2DData,
    MemRdS, MemRdA, MemInv, MemWr, BIRspI, BIRspS,
    Cmp, Cmp_S, Cmp_E, MemData, BISnpInv, BISnpData
  };

  -- H2D Req and Resp share one queue because a snoop never passes a GO
  -- of its line. M2S Req and BIRsp share one because a request never
  -- passes the BIRsp sent before it.
  Channel : enum {
    D2H_REQ, D2H_RESP, D2H_DATA, H2D_REQ_RESP, H2D_DATA,
    M2S_REQ_BIRSP, M2S_RWD, S2M_NDR, S2M_DRS, S2M_BISNP
  };

  Message : record
    opcode : Opcode;
    line   : Line;
    data   : Value;
    flag   : boolean;
  end;

  -- Entries below passed have crossed the monitor point of the link
  Queue : record
    count  : Fill;
    passed : Fill;
    entry  : array [Slot] of Message;
  end;

  DeviceRequest : enum { NO_REQUEST, RD_CURR, RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT };
  HostRequest   : enum { NO_MEM_REQUEST, MEM_RD_S, MEM_RD_A, MEM_INV, MEM_WR };
  SnoopProgress : enum { NO_SNOOP, SNOOP_SENT, NEED_DATA, HAVE_DATA };
  HeldSnoop     : enum { NOT_HELD, HELD_INV, HELD_DATA };

  -- Device cache, CXL.cache requester
  DeviceCache : record
    state   : State;
    data    : Value;
    request : DeviceRequest;
    granted : boolean;
    grant   : State;
    arrived : boolean;
    fresh   : Value;
  end;

  -- Host home agent of CXL.cache
  CacheHome : record
    directory : State;
    snoop     : SnoopProgress;
    pull      : boolean;
    memory    : Value;
  end;

  -- Host cache, CXL.mem requester
  HostCache : record
    state   : State;
    waiting : 0..2;
    data    : Value;
    request : HostRequest;
    held    : HeldSnoop;
  end;

  -- Device memory with its back-invalidate snoop filter
  MemoryHome : record
    filter : State;
    snoop  : boolean;
    memory : Value;
  end;

  Entry : record
    h, d             : State;
    r, v, p, a, o, b : boolean;
  end;

var
  domain   : Domain;
  link     : array [Channel] of Queue;
  device   : array [Line] of DeviceCache;
  home     : array [Line] of CacheHome;
  host     : array [Line] of HostCache;
  memhome  : array [Line] of MemoryHome;
  written  : array [Line] of Value;
  paired   : boolean;
  monitor  : array [Line] of Entry;

-- ---------------------------------------------------------------------------
-- Transition table
-- ---------------------------------------------------------------------------

function Apply(line : Line; opcode : Opcode) : Class;
var result : Class;
begin
  alias t : monitor[line] do
  result := 15;
  switch opcode
  case RdCurr:
    result := 0;
  case RdShared:
    if (t.d = I | AMENDED) & !t.r & !t.v then
      cover true "RdShared";
      t.r := true; result := 1;
    endif;
  case RdOwn:
    if (t.d = I | t.d = S | AMENDED) & !t.r & !t.v then
      cover true "RdOwn";
      t.r := true; result := 1;
    endif;
  case CleanEvict:
    if (t.d = S | t.d = E | (AMENDED & t.d = I)) & !t.r & !t.v then
      cover true "CleanEvict";
      t.v := true; result := 3;
    endif;
  case DirtyEvict:
    if (t.d = M | (AMENDED & t.d != S)) & !t.r & !t.v then
      cover true "DirtyEvict";
      t.v := true; result := 3;
    endif;
  case GO_S:
    if t.r then cover true "GO-S"; t.r := false; t.d := S; result := 2; endif;
  case GO_E:
    if t.r then cover true "GO-E"; t.r := false; t.d := E; result := 2; endif;
  case GO_M:
    if t.r then cover true "GO-M"; t.r := false; t.d := M; result := 2; endif;
  case GO_I:
    if t.r then
      cover true "GO-I after request";
      t.r := false; t.d := I; result := 2;
    elsif t.v then
      cover true "GO-I after eviction";
      t.v := false; t.d := I; result := 4;
    endif;
  case GO_WritePull:
    if t.v then cover true "GO-WritePull"; t.v := false; t.d := I; result := 4; endif;
  case SnpInv, SnpData, SnpCur:
    if !t.p then cover true "snoop"; t.p := true; result := 5; endif;
  case RspIHitI:
    if t.p & t.d != M then cover true "RspIHitI"; t.p := false; t.d := I; result := 6; endif;
  case RspIHitSE:
    if t.p & (t.d = S | t.d = E) then
      cover true "RspIHitSE";
      t.p := false; t.d := I; result := 6;
    endif;
  case RspSHitSE:
    if t.p & (t.d = S | t.d = E) then
      cover true "RspSHitSE";
      t.p := false; t.d := S; result := 6;
    endif;
  case RspIFwdM:
    if t.p & (t.d = M | (AMENDED & t.d = E)) then
      cover true "RspIFwdM";
      t.p := false; t.d := I; result := 6;
    endif;
  case D2HData, H2DData:
    result := 0;
  case MemRdS:
    if (t.h = I | (AMENDED & (t.h = S | t.h = E))) & !t.a & !t.o then
      cover true "MemRdS";
      t.a := true; result := 7;
    endif;
  case MemRdA:
    if (t.h = I | t.h = S | (AMENDED & t.h = E)) & !t.a & !t.o then
      cover true "MemRdA";
      t.o := true; result := 7;
    endif;
  case MemInv:
    if (t.h = S | t.h = E) & !t.a & !t.o then
      cover true "MemInv";
      t.h := I; result := 9;
    endif;
  case MemWr:
    if (t.h = E | t.h = M) & !t.a & !t.o then
      cover true "MemWr";
      if AMENDED then t.h := S; else t.h := I; endif;
      result := 9;
    endif;
  case MemData:
    if t.o then
      cover true "MemData after MemRdA";
      t.o := false; t.h := E; result := 8;
    elsif t.a then
      cover true "MemData after MemRdS";
      t.a := false; t.h := S; result := 8;
    elsif AMENDED & (t.h = S | t.h = E) then
      cover true "MemData after Cmp-S or Cmp-E";
      result := 0;
    endif;
  case Cmp_S:
    if t.a then
      cover true "Cmp-S";
      t.a := false; t.h := S; result := 8;
    elsif AMENDED & !t.o & t.h = S then
      cover true "Cmp-S after MemData";
      result := 0;
    endif;
  case Cmp_E:
    if t.o then
      cover true "Cmp-E";
      t.o := false; t.h := E; result := 8;
    elsif AMENDED & !t.a & t.h = E then
      cover true "Cmp-E after MemData";
      result := 0;
    endif;
  case Cmp:
    result := 0;
  case BISnpInv, BISnpData:
    if !t.b & !t.o then
      cover true "BISnp";
      t.b := true; result := 10;
    elsif !t.b & t.o then
      cover true "BISnp conflict";
      t.b := true; result := 14;
    endif;
  case BIRspI:
    if t.b then cover true "BIRspI"; t.b := false; t.h := I; result := 11; endif;
  case BIRspS:
    if t.b & t.h != I then
      cover true "BIRspS";
      t.b := false; t.h := S; result := 11;
    endif;
  endswitch;
  endalias;
  return result;
end;

-- ---------------------------------------------------------------------------
-- Channels
-- ---------------------------------------------------------------------------

procedure Send(channel : Channel; opcode : Opcode; line : Line; data : Value; flag : boolean);
begin
  alias q : link[channel] do
  assert q.count < DEPTH "channel depth too small";
  q.entry[q.count].opcode := opcode;
  q.entry[q.count].line := line;
  q.entry[q.count].data := data;
  q.entry[q.count].flag := flag;
  q.count := q.count + 1;
  endalias;
end;

procedure SendBare(channel : Channel; opcode : Opcode; line : Line);
begin
  alias q : link[channel] do
  assert q.count < DEPTH "channel depth too small";
  q.entry[q.count].opcode := opcode;
  q.entry[q.count].line := line;
  undefine q.entry[q.count].data;
  undefine q.entry[q.count].flag;
  q.count := q.count + 1;
  endalias;
end;

procedure SendBogus(line : Line);
begin
  alias q : link[D2H_DATA] do
  assert q.count < DEPTH "channel depth too small";
  q.entry[q.count].opcode := D2HData;
  q.entry[q.count].line := line;
  undefine q.entry[q.count].data;
  q.entry[q.count].flag := true;
  q.count := q.count + 1;
  endalias;
end;

procedure Pop(channel : Channel);
begin
  alias q : link[channel] do
  for slot : 0..DEPTH-2 do
    q.entry[slot] := q.entry[slot + 1];
  endfor;
  undefine q.entry[DEPTH-1];
  q.count := q.count - 1;
  q.passed := q.passed - 1;
  endalias;
end;

function Ready(channel : Channel) : boolean;
begin
  return link[channel].passed > 0;
end;

-- ---------------------------------------------------------------------------
-- Link: every message crosses the monitor
-- ---------------------------------------------------------------------------

ruleset channel : Channel do
  rule "link"
    link[channel].passed < link[channel].count
  ==>
  var class : Class;
  begin
    alias m : link[channel].entry[link[channel].passed] do
    class := Apply(m.line, m.opcode);
    if class = 15 then
      error "transition table flags a legal message";
    endif;
    endalias;
    link[channel].passed := link[channel].passed + 1;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- CXL.cache device
-- ---------------------------------------------------------------------------

ruleset line : Line do

  rule "device RdCurr"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST & device[line].state = I
  ==>
  begin
    device[line].request := RD_CURR;
    SendBare(D2H_REQ, RdCurr, line);
  end;

  rule "device RdShared"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST & device[line].state = I
  ==>
  begin
    device[line].request := RD_SHARED;
    SendBare(D2H_REQ, RdShared, line);
  end;

  rule "device RdOwn"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST
    & (device[line].state = I | device[line].state = S)
  ==>
  begin
    device[line].request := RD_OWN;
    SendBare(D2H_REQ, RdOwn, line);
  end;

  rule "device CleanEvict"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST
    & (device[line].state = S | device[line].state = E)
  ==>
  begin
    device[line].request := CLEAN_EVICT;
    SendBare(D2H_REQ, CleanEvict, line);
  end;

  rule "device DirtyEvict"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST & device[line].state = M
  ==>
  begin
    device[line].request := DIRTY_EVICT;
    SendBare(D2H_REQ, DirtyEvict, line);
  end;

  -- Clean lines may leave the device cache without a message
  rule "device silent drop"
    domain = CACHE_DOMAIN & device[line].request = NO_REQUEST
    & (device[line].state = S | device[line].state = E)
  ==>
  begin
    device[line].state := I;
    undefine device[line].data;
  end;

  ruleset value : Value do
    rule "device write"
      domain = CACHE_DOMAIN & device[line].request = NO_REQUEST
      & (device[line].state = E | device[line].state = M)
    ==>
    begin
      device[line].state := M;
      device[line].data := value;
      written[line] := value;
    end;
  endruleset;


endruleset;

-- Device receives grants, pulls and data
procedure DeviceComplete(line : Line);
begin
  alias c : device[line] do
  if c.granted & c.arrived then
    c.state := c.grant;
    c.data := c.fresh;
    if c.grant = I then
      undefine c.data;
    endif;
    c.request := NO_REQUEST;
    c.granted := false;
    c.arrived := false;
    undefine c.grant;
    undefine c.fresh;
  endif;
  endalias;
end;

procedure DeviceSnoop(line : Line; opcode : Opcode; keep : boolean);
begin
  alias c : device[line] do
  if c.state = M then
    Send(D2H_RESP, RspIFwdM, line, c.data, false);
    Send(D2H_DATA, D2HData, line, c.data, false);
    c.state := I;
  elsif c.state = I then
    SendBare(D2H_RESP, RspIHitI, line);
  elsif opcode != SnpInv & keep then
    SendBare(D2H_RESP, RspSHitSE, line);
    c.state := S;
  else
    SendBare(D2H_RESP, RspIHitSE, line);
    c.state := I;
  endif;
  if c.state = I then
    undefine c.data;
  endif;
  endalias;
end;

ruleset keep : boolean do
  rule "device takes H2D Req or Resp"
    domain = CACHE_DOMAIN & Ready(H2D_REQ_RESP)
  ==>
  var line : Line;
  var opcode : Opcode;
  begin
    line := link[H2D_REQ_RESP].entry[0].line;
    opcode := link[H2D_REQ_RESP].entry[0].opcode;
    alias c : device[line] do
    switch opcode
    case SnpInv, SnpData, SnpCur:
      -- A snoop that follows a GO waits for the GO's data
      if !(c.granted & !c.arrived) then
        DeviceSnoop(line, opcode, keep);
        Pop(H2D_REQ_RESP);
      endif;
    case GO_I:
      if !keep & (c.request = CLEAN_EVICT | c.request = DIRTY_EVICT) then
        c.state := I;
        undefine c.data;
        c.request := NO_REQUEST;
        Pop(H2D_REQ_RESP);
      elsif !keep then
        assert c.request = RD_SHARED | c.request = RD_OWN "GO without read";
        c.granted := true;
        c.grant := I;
        DeviceComplete(line);
        Pop(H2D_REQ_RESP);
      endif;
    case GO_S, GO_E, GO_M:
      if !keep then
        assert c.request = RD_SHARED | c.request = RD_OWN "GO without read";
        c.granted := true;
        c.grant := (opcode = GO_S ? S : (opcode = GO_E ? E : M));
        DeviceComplete(line);
        Pop(H2D_REQ_RESP);
      endif;
    case GO_WritePull:
      if !keep then
        assert c.request = CLEAN_EVICT | c.request = DIRTY_EVICT "pull without eviction";
        -- Data of a line already taken by a snoop is marked bogus
        if c.state = I then
          SendBogus(line);
        else
          Send(D2H_DATA, D2HData, line, c.data, false);
        endif;
        c.state := I;
        undefine c.data;
        c.request := NO_REQUEST;
        Pop(H2D_REQ_RESP);
      endif;
    else
      error "device got an unexpected H2D message";
    endswitch;
    endalias;
  end;
endruleset;

rule "device takes H2D Data"
  domain = CACHE_DOMAIN & Ready(H2D_DATA)
==>
var line : Line;
begin
  line := link[H2D_DATA].entry[0].line;
  alias c : device[line] do
  if c.request = RD_CURR then
    c.request := NO_REQUEST;
  else
    assert c.request = RD_SHARED | c.request = RD_OWN "data without read";
    c.arrived := true;
    c.fresh := link[H2D_DATA].entry[0].data;
    DeviceComplete(line);
  endif;
  endalias;
  Pop(H2D_DATA);
end;

-- ---------------------------------------------------------------------------
-- CXL.cache host home
-- ---------------------------------------------------------------------------

-- grant_modified selects GO-M for RdOwn and GO-I for RdShared
ruleset grant_modified : boolean; pull : boolean do
  rule "home takes D2H Req"
    domain = CACHE_DOMAIN & Ready(D2H_REQ)
    & home[link[D2H_REQ].entry[0].line].snoop = NO_SNOOP
    & !home[link[D2H_REQ].entry[0].line].pull
  ==>
  var line : Line;
  begin
    line := link[D2H_REQ].entry[0].line;
    alias h : home[line] do
    switch link[D2H_REQ].entry[0].opcode
    case RdCurr:
      Send(H2D_DATA, H2DData, line, h.memory, false);
    case RdShared:
      if grant_modified then
        SendBare(H2D_REQ_RESP, GO_I, line);
      else
        SendBare(H2D_REQ_RESP, GO_S, line);
        h.directory := (h.directory = E ? S : (h.directory = I ? S : h.directory));
      endif;
      Send(H2D_DATA, H2DData, line, h.memory, false);
    case RdOwn:
      SendBare(H2D_REQ_RESP, grant_modified ? GO_M : GO_E, line);
      Send(H2D_DATA, H2DData, line, h.memory, false);
      h.directory := E;
    case CleanEvict:
      if pull then
        SendBare(H2D_REQ_RESP, GO_WritePull, line);
        h.pull := true;
      else
        SendBare(H2D_REQ_RESP, GO_I, line);
      endif;
      h.directory := I;
    case DirtyEvict:
      SendBare(H2D_REQ_RESP, GO_WritePull, line);
      h.pull := true;
      h.directory := I;
    endswitch;
    endalias;
    Pop(D2H_REQ);
  end;
endruleset;

ruleset line : Line do

  rule "home SnpInv"
    domain = CACHE_DOMAIN & home[line].snoop = NO_SNOOP & !home[line].pull
    & home[line].directory != I
  ==>
  begin
    home[line].snoop := SNOOP_SENT;
    SendBare(H2D_REQ_RESP, SnpInv, line);
  end;

  rule "home SnpData"
    domain = CACHE_DOMAIN & home[line].snoop = NO_SNOOP & !home[line].pull
    & home[line].directory = E
  ==>
  begin
    home[line].snoop := SNOOP_SENT;
    SendBare(H2D_REQ_RESP, SnpData, line);
  end;

  rule "home SnpCur"
    domain = CACHE_DOMAIN & home[line].snoop = NO_SNOOP & !home[line].pull
    & home[line].directory = E
  ==>
  begin
    home[line].snoop := SNOOP_SENT;
    SendBare(H2D_REQ_RESP, SnpCur, line);
  end;

  ruleset value : Value do
    rule "host core write"
      domain = CACHE_DOMAIN & home[line].snoop = NO_SNOOP & !home[line].pull
      & home[line].directory = I
    ==>
    begin
      home[line].memory := value;
      written[line] := value;
    end;
  endruleset;


endruleset;

rule "home takes D2H Resp"
  domain = CACHE_DOMAIN & Ready(D2H_RESP)
==>
var line : Line;
begin
  line := link[D2H_RESP].entry[0].line;
  alias h : home[line] do
  assert h.snoop = SNOOP_SENT | h.snoop = HAVE_DATA "response without snoop";
  switch link[D2H_RESP].entry[0].opcode
  case RspIHitI, RspIHitSE:
    h.directory := I;
    h.snoop := NO_SNOOP;
  case RspSHitSE:
    h.directory := S;
    h.snoop := NO_SNOOP;
  case RspIFwdM:
    h.directory := I;
    h.snoop := (h.snoop = HAVE_DATA ? NO_SNOOP : NEED_DATA);
  endswitch;
  endalias;
  Pop(D2H_RESP);
end;

rule "home takes D2H Data"
  domain = CACHE_DOMAIN & Ready(D2H_DATA)
==>
var line : Line;
begin
  line := link[D2H_DATA].entry[0].line;
  alias h : home[line] do
  alias m : link[D2H_DATA].entry[0] do
  if h.pull then
    if !m.flag then
      h.memory := m.data;
    endif;
    h.pull := false;
  else
    assert h.snoop = SNOOP_SENT | h.snoop = NEED_DATA "data without snoop or pull";
    h.memory := m.data;
    h.snoop := (h.snoop = NEED_DATA ? NO_SNOOP : HAVE_DATA);
  endif;
  endalias;
  endalias;
  Pop(D2H_DATA);
end;

-- ---------------------------------------------------------------------------
-- CXL.mem host cache
-- ---------------------------------------------------------------------------

ruleset line : Line do

  rule "host MemRdS"
    domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST & host[line].held = NOT_HELD
    & host[line].state = I
  ==>
  begin
    host[line].request := MEM_RD_S;
    host[line].waiting := (paired ? 2 : 1);
    SendBare(M2S_REQ_BIRSP, MemRdS, line);
  end;

  rule "host MemRdA"
    domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST & host[line].held = NOT_HELD
    & (host[line].state = I | host[line].state = S)
  ==>
  begin
    host[line].request := MEM_RD_A;
    host[line].waiting := (paired ? 2 : 1);
    SendBare(M2S_REQ_BIRSP, MemRdA, line);
  end;

  rule "host MemInv"
    domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST & host[line].held = NOT_HELD
    & (host[line].state = S | host[line].state = E)
  ==>
  begin
    host[line].request := MEM_INV;
    host[line].state := I;
    undefine host[line].data;
    SendBare(M2S_REQ_BIRSP, MemInv, line);
  end;

  -- A write-back may keep a shared copy (MemWr with meta value S)
  ruleset keep : boolean do
    rule "host MemWr"
      domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST
      & (host[line].state = E | host[line].state = M)
    ==>
    begin
      host[line].request := MEM_WR;
      Send(M2S_RWD, MemWr, line, host[line].data, keep);
      if keep then
        host[line].state := S;
      else
        host[line].state := I;
        undefine host[line].data;
      endif;
    end;
  endruleset;

  rule "host silent drop"
    domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST
    & (host[line].state = S | host[line].state = E)
  ==>
  begin
    host[line].state := I;
    undefine host[line].data;
  end;

  ruleset value : Value do
    rule "host write"
      domain = MEM_DOMAIN & host[line].request = NO_MEM_REQUEST & host[line].held = NOT_HELD
      & (host[line].state = E | host[line].state = M)
    ==>
    begin
      host[line].state := M;
      host[line].data := value;
      written[line] := value;
    end;
  endruleset;


  -- A held BISnp is answered once no read is outstanding. A modified line
  -- is written back first and answered after the write's Cmp.
  ruleset shared : boolean do
    rule "host answers BISnp"
      domain = MEM_DOMAIN & host[line].held != NOT_HELD
      & (host[line].request = NO_MEM_REQUEST | host[line].request = MEM_INV)
      & host[line].state != M
    ==>
    begin
      alias c : host[line] do
      if c.held = HELD_DATA & shared & c.state != I then
        SendBare(M2S_REQ_BIRSP, BIRspS, line);
        c.state := S;
      else
        SendBare(M2S_REQ_BIRSP, BIRspI, line);
        c.state := I;
        undefine c.data;
      endif;
      c.held := NOT_HELD;
      endalias;
    end;
  endruleset;

  ruleset keep : boolean do
    rule "host writes back for BISnp"
      domain = MEM_DOMAIN & host[line].held != NOT_HELD
      & host[line].request = NO_MEM_REQUEST & host[line].state = M
    ==>
    begin
      alias c : host[line] do
      c.request := MEM_WR;
      Send(M2S_RWD, MemWr, line, c.data, keep & c.held = HELD_DATA);
      if keep & c.held = HELD_DATA then
        c.state := S;
      else
        c.state := I;
        undefine c.data;
      endif;
      endalias;
    end;
  endruleset;

endruleset;

rule "host takes S2M BISnp"
  domain = MEM_DOMAIN & Ready(S2M_BISNP)
  & host[link[S2M_BISNP].entry[0].line].held = NOT_HELD
==>
var line : Line;
begin
  line := link[S2M_BISNP].entry[0].line;
  host[line].held := (link[S2M_BISNP].entry[0].opcode = BISnpInv ? HELD_INV : HELD_DATA);
  Pop(S2M_BISNP);
end;

rule "host takes S2M DRS"
  domain = MEM_DOMAIN & Ready(S2M_DRS)
==>
var line : Line;
begin
  line := link[S2M_DRS].entry[0].line;
  alias c : host[line] do
  assert c.request = MEM_RD_S | c.request = MEM_RD_A "MemData without read";
  c.data := link[S2M_DRS].entry[0].data;
  c.waiting := c.waiting - 1;
  if c.waiting = 0 then
    c.state := (c.request = MEM_RD_S ? S : E);
    c.request := NO_MEM_REQUEST;
  endif;
  endalias;
  Pop(S2M_DRS);
end;

rule "host takes S2M NDR"
  domain = MEM_DOMAIN & Ready(S2M_NDR)
==>
var line : Line;
begin
  line := link[S2M_NDR].entry[0].line;
  alias c : host[line] do
  if c.request = MEM_RD_S | c.request = MEM_RD_A then
    c.waiting := c.waiting - 1;
    if c.waiting = 0 then
      c.state := (c.request = MEM_RD_S ? S : E);
      c.request := NO_MEM_REQUEST;
    endif;
  else
    assert c.request = MEM_INV | c.request = MEM_WR "Cmp without write or invalidate";
    c.request := NO_MEM_REQUEST;
  endif;
  endalias;
  Pop(S2M_NDR);
end;

-- ---------------------------------------------------------------------------
-- CXL.mem device memory
-- ---------------------------------------------------------------------------

-- Requests are served while a BISnp of the line is outstanding, because
-- the host holds that BISnp until its own read completes.
rule "memory takes M2S Req or BIRsp"
  domain = MEM_DOMAIN & Ready(M2S_REQ_BIRSP)
==>
var line : Line;
begin
  line := link[M2S_REQ_BIRSP].entry[0].line;
  alias d : memhome[line] do
  switch link[M2S_REQ_BIRSP].entry[0].opcode
  case MemRdS:
    Send(S2M_DRS, MemData, line, d.memory, false);
    if paired then SendBare(S2M_NDR, Cmp_S, line); endif;
    d.filter := S;
  case MemRdA:
    Send(S2M_DRS, MemData, line, d.memory, false);
    if paired then SendBare(S2M_NDR, Cmp_E, line); endif;
    d.filter := E;
  case MemInv:
    SendBare(S2M_NDR, Cmp, line);
    d.filter := I;
  case BIRspI:
    assert d.snoop "BIRsp without BISnp";
    d.filter := I;
    d.snoop := false;
  case BIRspS:
    assert d.snoop "BIRsp without BISnp";
    d.filter := S;
    d.snoop := false;
  endswitch;
  endalias;
  Pop(M2S_REQ_BIRSP);
end;

rule "memory takes M2S RwD"
  domain = MEM_DOMAIN & Ready(M2S_RWD)
==>
var line : Line;
begin
  line := link[M2S_RWD].entry[0].line;
  alias d : memhome[line] do
  d.memory := link[M2S_RWD].entry[0].data;
  d.filter := (link[M2S_RWD].entry[0].flag ? S : I);
  endalias;
  SendBare(S2M_NDR, Cmp, line);
  Pop(M2S_RWD);
end;

ruleset line : Line do

  rule "memory BISnpInv"
    domain = MEM_DOMAIN & !memhome[line].snoop & memhome[line].filter != I
  ==>
  begin
    memhome[line].snoop := true;
    SendBare(S2M_BISNP, BISnpInv, line);
  end;

  rule "memory BISnpData"
    domain = MEM_DOMAIN & !memhome[line].snoop & memhome[line].filter = E
  ==>
  begin
    memhome[line].snoop := true;
    SendBare(S2M_BISNP, BISnpData, line);
  end;

  ruleset value : Value do
    rule "device local write"
      domain = MEM_DOMAIN & memhome[line].filter = I
    ==>
    begin
      memhome[line].memory := value;
      written[line] := value;
    end;
  endruleset;


endruleset;

-- ---------------------------------------------------------------------------
-- Start: all lines invalid, one protocol per run
-- ---------------------------------------------------------------------------

-- No row of the table couples H with D, so the two protocols are explored
-- as separate runs and their state counts add.
-- A CXL.mem device answers reads with MemData alone or with MemData and
-- Cmp-S or Cmp-E on the NDR channel, in either order on the link.
ruleset chosen : Domain; pairing : boolean; start : Value do
  startstate
  begin
    domain := chosen;
    paired := pairing & chosen = MEM_DOMAIN;
    for channel : Channel do
      link[channel].count := 0;
      link[channel].passed := 0;
      undefine link[channel].entry;
    endfor;
    for line : Line do
      written[line] := start;

      undefine device[line];
      undefine home[line];
      undefine host[line];
      undefine memhome[line];
      if chosen = CACHE_DOMAIN then
        device[line].state := I;
        device[line].request := NO_REQUEST;
        device[line].granted := false;
        device[line].arrived := false;
        home[line].directory := I;
        home[line].snoop := NO_SNOOP;
        home[line].pull := false;
        home[line].memory := start;
      else
        host[line].state := I;
        host[line].request := NO_MEM_REQUEST;
        host[line].held := NOT_HELD;
        host[line].waiting := 0;
        memhome[line].filter := I;
        memhome[line].snoop := false;
        memhome[line].memory := start;
      endif;

      monitor[line].h := I;
      monitor[line].d := I;
      monitor[line].r := false;
      monitor[line].v := false;
      monitor[line].p := false;
      monitor[line].a := false;
      monitor[line].o := false;
      monitor[line].b := false;
    endfor;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "single writer on CXL.cache"
  forall line : Line do
    domain = CACHE_DOMAIN
    & (device[line].state = E | device[line].state = M)
    & device[line].request != CLEAN_EVICT & device[line].request != DIRTY_EVICT
    -> home[line].directory = E
  endforall;

invariant "single writer on CXL.mem"
  forall line : Line do
    domain = MEM_DOMAIN & (host[line].state = E | host[line].state = M)
    -> memhome[line].filter = E
  endforall;

invariant "cached copies hold the last written value"
  forall line : Line do
    (domain = CACHE_DOMAIN & device[line].state != I
     & device[line].request != CLEAN_EVICT & device[line].request != DIRTY_EVICT
     -> device[line].data = written[line])
    & (domain = MEM_DOMAIN & host[line].state != I -> host[line].data = written[line])
  endforall;

invariant "memories hold the last written value"
  forall line : Line do
    (domain = CACHE_DOMAIN & home[line].directory != E & home[line].snoop = NO_SNOOP
     & !home[line].pull -> home[line].memory = written[line])
    & (domain = MEM_DOMAIN & memhome[line].filter != E -> memhome[line].memory = written[line])
  endforall;

invariant "monitor device state covers the device cache"
  forall line : Line do
    domain = CACHE_DOMAIN & device[line].state != I
    & device[line].request != CLEAN_EVICT & device[line].request != DIRTY_EVICT
    -> monitor[line].d != I
  endforall;

invariant "monitor host state covers the host cache"
  forall line : Line do
    domain = MEM_DOMAIN & host[line].state != I
    -> (monitor[line].h != I | monitor[line].a | monitor[line].o)
  endforall;

liveness "every transaction completes"
  forall channel : Channel do link[channel].count = 0 endforall
  & forall line : Line do
      (domain = CACHE_DOMAIN -> device[line].request = NO_REQUEST & home[line].snoop = NO_SNOOP
                                & !home[line].pull)
      & (domain = MEM_DOMAIN -> host[line].request = NO_MEM_REQUEST & host[line].held = NOT_HELD
                                & !memhome[line].snoop)
    endforall;
