-- ===========================================================================
-- bank_pipeline.m  Tracker bank pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- Lines 0 and 1 share index 0 with tags 0 and 1. Line 2 has index 1.
const
  LANES          : 2;
  DEPTH          : 2;
  LINE_COUNT     : 3;
  INDEX_COUNT    : 2;
  TAG_COUNT      : 2;
  STIMULUS_COUNT : 2;

  -- AMENDED selects the changed overflow rule and table rows
  AMENDED        : true;

  -- RECOVERY compares a known entry with the line's own history. It fails
  -- on the recovery rule of the unknown entries section, see the findings.
  RECOVERY       : true;

type
  Line     : 0..LINE_COUNT-1;
  Index    : 0..INDEX_COUNT-1;
  Tag      : 0..TAG_COUNT-1;
  Slot     : 0..DEPTH-1;
  Fill     : 0..DEPTH;
  Stimulus : 0..STIMULUS_COUNT;
  State    : enum { I, S, E, M };
  Class    : 0..15;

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

  Entry : record
    valid, unknown   : boolean;
    tag              : Tag;
    h, d             : State;
    r, v, p, a, o, b : boolean;
  end;

  -- carry is the overflow bit of the index as the message joins the queue.
  -- expect is the class of the per-line reference, and late marks a
  -- message that joined after a drop of its own line.
  Message : record
    opcode : Opcode;
    line   : Line;
    carry  : boolean;
    expect : Class;
    late   : boolean;
  end;

var
  queue        : array [Slot] of Message;
  count        : Fill;
  read_valid   : boolean;
  read_message : Message;
  read_data    : Entry;
  write_valid  : boolean;
  write_index  : Index;
  sram         : array [Index] of Entry;
  overflow     : array [Index] of boolean;
  reference    : array [Line] of Entry;
  lost         : array [Line] of boolean;

-- ---------------------------------------------------------------------------
-- Address map and stimulus
-- ---------------------------------------------------------------------------

function IndexOf(line : Line) : Index;
begin
  return (line = 2 ? 1 : 0);
end;

function TagOf(line : Line) : Tag;
begin
  return (line = 1 ? 1 : 0);
end;

-- RdOwn determines an unknown entry and GO-E is legal only after it
function OpcodeOf(stimulus : Stimulus) : Opcode;
begin
  return (stimulus = 1 ? RdOwn : GO_E);
end;

-- ---------------------------------------------------------------------------
-- Transition table
-- ---------------------------------------------------------------------------

function Transition(var t : Entry; opcode : Opcode) : Class;
var result : Class;
begin
  result := 15;
  switch opcode
  case RdCurr:
    result := 0;
  case RdShared:
    if (t.d = I | AMENDED) & !t.r & !t.v then
      t.r := true; result := 1;
    endif;
  case RdOwn:
    if (t.d = I | t.d = S | AMENDED) & !t.r & !t.v then
      t.r := true; result := 1;
    endif;
  case CleanEvict:
    if (t.d = S | t.d = E | (AMENDED & t.d = I)) & !t.r & !t.v then
      t.v := true; result := 3;
    endif;
  case DirtyEvict:
    if (t.d = M | (AMENDED & t.d != S)) & !t.r & !t.v then
      t.v := true; result := 3;
    endif;
  case GO_S:
    if t.r then
      t.r := false; t.d := S; result := 2;
    endif;
  case GO_E:
    if t.r then
      t.r := false; t.d := E; result := 2;
    endif;
  case GO_M:
    if t.r then
      t.r := false; t.d := M; result := 2;
    endif;
  case GO_I:
    if t.r then
      t.r := false; t.d := I; result := 2;
    elsif t.v then
      t.v := false; t.d := I; result := 4;
    endif;
  case GO_WritePull:
    if t.v then
      t.v := false; t.d := I; result := 4;
    endif;
  case SnpInv, SnpData, SnpCur:
    if !t.p then
      t.p := true; result := 5;
    endif;
  case RspIHitI:
    if t.p & t.d != M then
      t.p := false; t.d := I; result := 6;
    endif;
  case RspIHitSE:
    if t.p & (t.d = S | t.d = E) then
      t.p := false; t.d := I; result := 6;
    endif;
  case RspSHitSE:
    if t.p & (t.d = S | t.d = E) then
      t.p := false; t.d := S; result := 6;
    endif;
  case RspIFwdM:
    if t.p & (t.d = M | (AMENDED & t.d = E)) then
      t.p := false; t.d := I; result := 6;
    endif;
  case D2HData, H2DData:
    result := 0;
  case MemRdS:
    if (t.h = I | (AMENDED & (t.h = S | t.h = E))) & !t.a & !t.o then
      t.a := true; result := 7;
    endif;
  case MemRdA:
    if (t.h = I | t.h = S | (AMENDED & t.h = E)) & !t.a & !t.o then
      t.o := true; result := 7;
    endif;
  case MemInv:
    if (t.h = S | t.h = E) & !t.a & !t.o then
      t.h := I; result := 9;
    endif;
  case MemWr:
    if (t.h = E | t.h = M) & !t.a & !t.o then
      if AMENDED then
        t.h := S; else t.h := I;
      endif;
      result := 9;
    endif;
  case MemData:
    if t.o then
      t.o := false; t.h := E; result := 8;
    elsif t.a then
      t.a := false; t.h := S; result := 8;
    elsif AMENDED & (t.h = S | t.h = E) then
      result := 0;
    endif;
  case Cmp_S:
    if t.a then
      t.a := false; t.h := S; result := 8;
    elsif AMENDED & !t.o & t.h = S then
      result := 0;
    endif;
  case Cmp_E:
    if t.o then
      t.o := false; t.h := E; result := 8;
    elsif AMENDED & !t.a & t.h = E then
      result := 0;
    endif;
  case Cmp:
    result := 0;
  case BISnpInv, BISnpData:
    if !t.b & !t.o then
      t.b := true; result := 10;
    elsif !t.b & t.o then
      t.b := true; result := 14;
    endif;
  case BIRspI:
    if t.b then
      t.b := false; t.h := I; result := 11;
    endif;
  case BIRspS:
    if t.b & t.h != I then
      t.b := false; t.h := S; result := 11;
    endif;
  endswitch;
  return result;
end;


-- ---------------------------------------------------------------------------
-- Unknown entries
-- ---------------------------------------------------------------------------

procedure Reset(var t : Entry);
begin
  t.h := I; t.d := I;
  t.r := false; t.v := false; t.p := false;
  t.a := false; t.o := false; t.b := false;
end;

function Determine(var t : Entry; opcode : Opcode) : Class;
var result : Class;
begin
  result := 12;
  switch opcode
  case RdShared, RdOwn:
    Reset(t); t.r := true; result := 1;
  case GO_I, GO_WritePull:
    Reset(t); result := 4;
  case MemRdS:
    Reset(t); t.a := true; result := 7;
  case MemRdA:
    Reset(t); t.o := true; result := 7;
  case MemInv, MemWr:
    Reset(t); result := 9;
  endswitch;
  if result != 12 then
    t.unknown := false;
  endif;
  return result;
end;

function Update(var t : Entry; opcode : Opcode) : Class;
var result : Class;
begin
  if t.unknown then
    result := Determine(t, opcode);
  else
    result := Transition(t, opcode);
    if result = 15 then
      t.unknown := true;
    endif;
  endif;
  return result;
end;

function SameState(x : Entry; y : Entry) : boolean;
begin
  return x.h = y.h & x.d = y.d & x.r = y.r & x.v = y.v & x.p = y.p
         & x.a = y.a & x.o = y.o & x.b = y.b;
end;

function SameEntry(x : Entry; y : Entry) : boolean;
begin
  return x.valid = y.valid & x.unknown = y.unknown
         & (x.valid -> x.tag = y.tag & SameState(x, y));
end;

function InFlight(line : Line) : boolean;
begin
  return exists slot : Slot do slot < count & queue[slot].line = line endexists
         | (read_valid & read_message.line = line);
end;

-- ---------------------------------------------------------------------------
-- One core clock edge
-- ---------------------------------------------------------------------------

-- Each lane carries no message (stimulus 0) or one message to this bank.
-- Line 2 only serves as the other index and gets RdOwn alone.
ruleset s0 : Stimulus; l0 : Line; s1 : Stimulus; l1 : Line do
  rule "edge"
    (s0 != 0 | l0 = 0) & (s1 != 0 | l1 = 0) & (l0 != 2 | s0 != 2) & (l1 != 2 | s1 != 2)
  ==>
  var entry     : Entry;
  var index     : Index;
  var class     : Class;
  var consumed  : boolean;
  var updated   : boolean;
  var next_read : Entry;
  var stimulus  : Stimulus;
  var line      : Line;
  var message   : Message;
  begin

    -- Update stage: forward the previous edge's write over the SRAM data
    updated := read_valid;
    consumed := false;
    if read_valid then
      index := IndexOf(read_message.line);
      if write_valid & write_index = index then
        entry := sram[write_index];
      else
        entry := read_data;
      endif;
      assert SameEntry(entry, sram[index]) "update stage sees a stale entry";

      -- Only a message that joined after the last drop of its index may
      -- clear the bit, or the messages behind the drop find the entry known
      if overflow[index] then
        entry.unknown := true;
        consumed := !AMENDED | read_message.carry;
      endif;
      if !entry.valid | entry.tag != TagOf(read_message.line) then
        entry.valid := true;
        entry.unknown := true;
        entry.tag := TagOf(read_message.line);
        Reset(entry);
      endif;

      if read_message.late & lost[read_message.line] then
        assert entry.unknown "a dropped message left its line known";
        lost[read_message.line] := false;
      endif;
      if entry.unknown then
        class := Update(entry, read_message.opcode);
      else
        class := Update(entry, read_message.opcode);
        assert !RECOVERY | class = read_message.expect "class differs from the reference";
      endif;
    endif;

    -- Read stage: the SRAM returns the data as it stood before this edge
    if count > 0 then
      next_read := sram[IndexOf(queue[0].line)];
    endif;

    -- SRAM write and write register
    if updated then
      sram[index] := entry;
      write_valid := true;
      write_index := index;
    else
      write_valid := false;
      undefine write_index;
    endif;

    -- Queue head to the read register
    if count > 0 then
      read_valid := true;
      read_message := queue[0];
      read_data := next_read;
      for slot : 0..DEPTH-2 do
        queue[slot] := queue[slot + 1];
      endfor;
      undefine queue[DEPTH-1];
      count := count - 1;
    else
      read_valid := false;
      undefine read_message;
      undefine read_data;
    endif;

    -- Overflow bit consumed by the update
    if consumed then
      overflow[index] := false;
    endif;

    -- Queue write in lane order, drops set the overflow bit
    for lane : 0..LANES-1 do
      stimulus := (lane = 0 ? s0 : s1);
      line := (lane = 0 ? l0 : l1);
      if stimulus != 0 then
        message.opcode := OpcodeOf(stimulus);
        message.line := line;
        message.late := lost[line];
        message.carry := overflow[IndexOf(line)];
        if RECOVERY then
          message.expect := Update(reference[line], message.opcode);
        else
          message.expect := 0;
        endif;
        if count < DEPTH then
          queue[count] := message;
          count := count + 1;
        else
          overflow[IndexOf(line)] := true;
          lost[line] := true;
          if AMENDED then
            for slot : Slot do
              if slot < count & IndexOf(queue[slot].line) = IndexOf(line) then
                queue[slot].carry := false;
              endif;
            endfor;
            if read_valid & IndexOf(read_message.line) = IndexOf(line) then
              read_message.carry := false;
            endif;
          endif;
        endif;
      endif;
    endfor;

  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start after the clearing sweep
-- ---------------------------------------------------------------------------

startstate
begin
  undefine queue;
  count := 0;
  read_valid := false;
  undefine read_message;
  undefine read_data;
  write_valid := false;
  undefine write_index;
  for index : Index do
    undefine sram[index];
    sram[index].valid := false;
    sram[index].unknown := true;
    overflow[index] := false;
  endfor;
  for line : Line do
    undefine reference[line];
    reference[line].valid := true;
    reference[line].unknown := true;
    reference[line].tag := TagOf(line);
    Reset(reference[line]);
    lost[line] := false;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "known entry equals the per-line reference"
  forall line : Line do
    RECOVERY & !InFlight(line) & sram[IndexOf(line)].valid & sram[IndexOf(line)].tag = TagOf(line)
    & !sram[IndexOf(line)].unknown & !overflow[IndexOf(line)]
    -> !reference[line].unknown & SameState(sram[IndexOf(line)], reference[line])
  endforall;

