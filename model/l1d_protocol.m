-- Bus link protocol of two L1D caches and the L2 directory, one line address

-- Rule switches, true in the design. Each was set false once to see its counterexample.
const
  VICTIM_BEFORE_REQUEST : true;   -- miss request only after the dirty victim's beats are taken
  SNOOP_AFTER_VICTIM    : true;   -- a snoop waits for the victim buffer's beats to be taken
  ACK_AFTER_DATA        : true;   -- dirty acknowledge only after both snoop beats are taken
  SNOOP_HELD_IN_FILL    : true;   -- no snoop taken between the two fill beats
  DIR_SNOOP_AFTER_FILL  : true;   -- directory: no snoop to a cache before it takes its fill's first beat

type
  Cache : scalarset(2);
  Value : 0..1;
  Beat  : 0..1;

  LineState : enum { I, S, E, M };
  Access    : enum { NoAccess, Load, Store };
  MissPhase : enum { NoMiss, MissWait, MissRequested, MissFilling };
  VictimPhase : enum { VictimIdle, VictimBeat0, VictimBeat1 };
  SnoopPhase  : enum { NoSnoop, SnoopTaken, SnoopData };
  DirState  : enum { DirI, DirS, DirX };

  -- channel payloads
  Request : record
    valid : boolean;
    excl  : boolean;
  end;

  FillBeat : record
    beat : Beat;
    excl : boolean;
    data : Value;
  end;

  FillQueue : record
    count : 0..2;
    entry : array [0..1] of FillBeat;
  end;

  VictimBeat : record
    valid : boolean;
    beat  : Beat;
    snoop : boolean;
    data  : Value;
  end;

  Snoop : record
    valid : boolean;
    inv   : boolean;
  end;

  Ack : record
    valid : boolean;
    dirty : boolean;
  end;

  CacheState : record
    state : LineState;
    data  : Value;

    -- access of the load/store port
    access     : Access;
    storeValue : Value;

    -- one miss outstanding
    miss      : MissPhase;
    missExcl  : boolean;
    fillExcl  : boolean;
    fillData  : Value;

    -- victim buffer, used by evictions and snoop data
    victim      : VictimPhase;
    victimSnoop : boolean;
    victimData  : Value;

    -- snoop being answered
    snoop    : SnoopPhase;
    snoopInv : boolean;
  end;

  Link : record
    request : Request;
    fill    : FillQueue;
    victim  : VictimBeat;
    snoop   : Snoop;
    ack     : Ack;
  end;

  Directory : record
    memory    : Value;
    holder    : array [Cache] of DirState;
    busy      : boolean;
    requester : Cache;
    excl      : boolean;
    toSnoop   : array [Cache] of boolean;
    awaitAck  : array [Cache] of boolean;
    snoopData : array [Cache] of 0..2;
  end;

var
  cache  : array [Cache] of CacheState;
  link   : array [Cache] of Link;
  dir    : Directory;
  latest : Value;    -- last value written by any store

-- Functions

function victimDone(c : Cache) : boolean;
begin
  return cache[c].victim = VictimIdle & !link[c].victim.valid;
end;

procedure dropLine(c : Cache);
begin
  cache[c].state := I;
  undefine cache[c].data;
end;

procedure finishAccess(c : Cache);
begin
  cache[c].access := NoAccess;
  undefine cache[c].storeValue;
end;

-- Runs the port's access on the line, as a hit or as the start of a miss.
procedure runAccess(c : Cache);
begin
  if cache[c].access = Load then
    if cache[c].state != I then
      assert cache[c].data = latest "load returns the last written value";
      finishAccess(c);
    else
      cache[c].miss := MissWait;
      cache[c].missExcl := false;
    end;
  else
    if cache[c].state = E | cache[c].state = M then
      cache[c].data := cache[c].storeValue;
      cache[c].state := M;
      latest := cache[c].storeValue;
      finishAccess(c);
    else
      cache[c].miss := MissWait;
      cache[c].missExcl := true;
    end;
  end;
end;

procedure clearDirectory();
begin
  dir.busy := false;
  undefine dir.requester;
  undefine dir.excl;
  for c : Cache do
    dir.toSnoop[c] := false;
    dir.awaitAck[c] := false;
    dir.snoopData[c] := 0;
  end;
end;

-- Cache rules

ruleset c : Cache do

  ruleset v : Value do
    rule "store offered"
      cache[c].access = NoAccess & cache[c].miss = NoMiss
    ==>
    begin
      cache[c].access := Store;
      cache[c].storeValue := v;
      runAccess(c);
    end;
  end;

  rule "load offered"
    cache[c].access = NoAccess & cache[c].miss = NoMiss
  ==>
  begin
    cache[c].access := Load;
    runAccess(c);
  end;

  -- the access behind a completed fill runs again
  rule "access rerun"
    cache[c].access != NoAccess & cache[c].miss = NoMiss
  ==>
  begin
    runAccess(c);
  end;

  -- replacement by a miss to another line
  rule "eviction"
    cache[c].access = NoAccess & cache[c].miss = NoMiss & cache[c].state != I &
    cache[c].victim = VictimIdle & cache[c].snoop = NoSnoop
  ==>
  begin
    if cache[c].state = M then
      cache[c].victim := VictimBeat0;
      cache[c].victimSnoop := false;
      cache[c].victimData := cache[c].data;
    end;
    dropLine(c);
  end;

  rule "miss request sent"
    cache[c].miss = MissWait & !link[c].request.valid &
    (victimDone(c) | !VICTIM_BEFORE_REQUEST)
  ==>
  begin
    link[c].request.valid := true;
    link[c].request.excl := cache[c].missExcl;
    cache[c].miss := MissRequested;
  end;

  rule "victim beat sent"
    cache[c].victim != VictimIdle & !link[c].victim.valid
  ==>
  begin
    link[c].victim.valid := true;
    link[c].victim.snoop := cache[c].victimSnoop;
    link[c].victim.data := cache[c].victimData;
    if cache[c].victim = VictimBeat0 then
      link[c].victim.beat := 0;
      cache[c].victim := VictimBeat1;
    else
      link[c].victim.beat := 1;
      cache[c].victim := VictimIdle;
      undefine cache[c].victimSnoop;
      undefine cache[c].victimData;
    end;
  end;

  rule "fill beat taken"
    link[c].fill.count > 0
  ==>
  var b : FillBeat;
  begin
    b := link[c].fill.entry[0];
    link[c].fill.entry[0] := link[c].fill.entry[1];
    undefine link[c].fill.entry[1];
    link[c].fill.count := link[c].fill.count - 1;

    if b.beat = 0 then
      assert cache[c].miss = MissRequested "fill beat 0 without a request";
      cache[c].miss := MissFilling;
      cache[c].fillExcl := b.excl;
      cache[c].fillData := b.data;
    else
      assert cache[c].miss = MissFilling "fill beat 1 without beat 0";
      assert cache[c].fillExcl = b.excl "fill grant differs between beats";
      assert cache[c].fillData = b.data "fill data differs between beats";
      assert !cache[c].missExcl | b.excl "store miss granted shared";
      cache[c].data := b.data;
      if !b.excl then
        cache[c].state := S;
      elsif cache[c].missExcl then
        cache[c].state := M;
      else
        cache[c].state := E;
      end;
      cache[c].miss := NoMiss;
      undefine cache[c].missExcl;
      undefine cache[c].fillExcl;
      undefine cache[c].fillData;
    end;
  end;

  rule "snoop taken"
    link[c].snoop.valid & cache[c].snoop = NoSnoop &
    (cache[c].miss != MissFilling | !SNOOP_HELD_IN_FILL)
  ==>
  begin
    cache[c].snoop := SnoopTaken;
    cache[c].snoopInv := link[c].snoop.inv;
    link[c].snoop.valid := false;
    undefine link[c].snoop.inv;
  end;

  -- snoop table of the interface
  rule "snoop looked up"
    cache[c].snoop = SnoopTaken & (victimDone(c) | !SNOOP_AFTER_VICTIM)
  ==>
  begin
    assert !link[c].ack.valid "acknowledge not taken";
    if cache[c].state = M then
      cache[c].victim := VictimBeat0;
      cache[c].victimSnoop := true;
      cache[c].victimData := cache[c].data;
      cache[c].snoop := SnoopData;
    else
      link[c].ack.valid := true;
      link[c].ack.dirty := false;
      cache[c].snoop := NoSnoop;
    end;

    if cache[c].state != I then
      if cache[c].snoopInv then
        dropLine(c);
      else
        cache[c].state := S;
      end;
    end;
    if cache[c].snoop = NoSnoop then
      undefine cache[c].snoopInv;
    end;
  end;

  rule "dirty snoop acknowledged"
    cache[c].snoop = SnoopData & (victimDone(c) | !ACK_AFTER_DATA)
  ==>
  begin
    assert !link[c].ack.valid "acknowledge not taken";
    link[c].ack.valid := true;
    link[c].ack.dirty := true;
    cache[c].snoop := NoSnoop;
    undefine cache[c].snoopInv;
  end;

end;

-- Directory rules
-- One transaction at a time. Snoops go to every other holder the request
-- conflicts with, and the fill follows the last acknowledge.

ruleset c : Cache do

  rule "directory takes request"
    !dir.busy & link[c].request.valid
  ==>
  begin
    dir.busy := true;
    dir.requester := c;
    dir.excl := link[c].request.excl;
    link[c].request.valid := false;
    undefine link[c].request.excl;
    for o : Cache do
      if o != c & (dir.holder[o] = DirX | (dir.holder[o] = DirS & dir.excl)) then
        dir.toSnoop[o] := true;
      end;
    end;
  end;

  rule "directory sends snoop"
    dir.busy & dir.toSnoop[c] & !link[c].snoop.valid &
    (link[c].fill.count < 2 | !DIR_SNOOP_AFTER_FILL)
  ==>
  begin
    link[c].snoop.valid := true;
    link[c].snoop.inv := dir.excl;
    dir.toSnoop[c] := false;
    dir.awaitAck[c] := true;
  end;

  rule "directory takes victim beat"
    link[c].victim.valid
  ==>
  var b : VictimBeat;
  begin
    b := link[c].victim;
    link[c].victim.valid := false;
    undefine link[c].victim.beat;
    undefine link[c].victim.snoop;
    undefine link[c].victim.data;

    if b.snoop then
      assert dir.awaitAck[c] "snoop data without a snoop";
      assert dir.snoopData[c] = b.beat "snoop data beat out of order";
      dir.snoopData[c] := dir.snoopData[c] + 1;
    else
      assert dir.holder[c] = DirX "write-back from a cache that holds no ownership";
      if b.beat = 1 then
        dir.holder[c] := DirI;
      end;
    end;
    dir.memory := b.data;
  end;

  rule "directory takes acknowledge"
    link[c].ack.valid
  ==>
  begin
    assert dir.awaitAck[c] "acknowledge without a snoop";
    if link[c].ack.dirty then
      assert dir.snoopData[c] = 2 "dirty acknowledge ahead of its data";
    else
      assert dir.snoopData[c] = 0 "snoop data with a clean acknowledge";
    end;
    link[c].ack.valid := false;
    undefine link[c].ack.dirty;
    dir.awaitAck[c] := false;
    dir.snoopData[c] := 0;
    if dir.excl then
      dir.holder[c] := DirI;
    else
      dir.holder[c] := DirS;
    end;
  end;

end;

rule "directory sends fill"
  dir.busy & forall o : Cache do !dir.toSnoop[o] & !dir.awaitAck[o] end
==>
var grant : boolean;
var r : Cache;
begin
  r := dir.requester;
  assert link[r].fill.count = 0 "second fill to one cache";
  grant := dir.excl | forall o : Cache do o = r | dir.holder[o] = DirI end;
  for b : Beat do
    link[r].fill.entry[b].beat := b;
    link[r].fill.entry[b].excl := grant;
    link[r].fill.entry[b].data := dir.memory;
  end;
  link[r].fill.count := 2;
  if grant then
    dir.holder[r] := DirX;
  else
    dir.holder[r] := DirS;
  end;
  clearDirectory();
end;

startstate
begin
  latest := 0;
  dir.memory := 0;
  for c : Cache do
    dir.holder[c] := DirI;
  end;
  clearDirectory();

  for c : Cache do
    cache[c].state := I;
    undefine cache[c].data;
    cache[c].access := NoAccess;
    undefine cache[c].storeValue;
    cache[c].miss := NoMiss;
    undefine cache[c].missExcl;
    undefine cache[c].fillExcl;
    undefine cache[c].fillData;
    cache[c].victim := VictimIdle;
    undefine cache[c].victimSnoop;
    undefine cache[c].victimData;
    cache[c].snoop := NoSnoop;
    undefine cache[c].snoopInv;

    link[c].request.valid := false;
    undefine link[c].request.excl;
    link[c].fill.count := 0;
    undefine link[c].fill.entry;
    link[c].victim.valid := false;
    undefine link[c].victim.beat;
    undefine link[c].victim.snoop;
    undefine link[c].victim.data;
    link[c].snoop.valid := false;
    undefine link[c].snoop.inv;
    link[c].ack.valid := false;
    undefine link[c].ack.dirty;
  end;
end;

-- Properties

invariant "one writer or many readers"
  forall a : Cache do forall b : Cache do
    a = b | cache[a].state = I | cache[b].state = I |
    (cache[a].state = S & cache[b].state = S)
  end end;

invariant "valid lines hold the last written value"
  forall c : Cache do cache[c].state = I | cache[c].data = latest end;

invariant "memory is current when no dirty copy exists"
  (forall c : Cache do
     cache[c].state != M & cache[c].victim = VictimIdle & !link[c].victim.valid
   end) -> dir.memory = latest;

invariant "directory knows every owner"
  forall c : Cache do
    (cache[c].state = E | cache[c].state = M) ->
      dir.holder[c] = DirX
  end;

liveness "every access can complete"
  forall c : Cache do cache[c].access = NoAccess end;
