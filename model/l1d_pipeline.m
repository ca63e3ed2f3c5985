-- Load/store pipeline of one L1D set: tag state, store buffer and data array, edge by edge

-- Rule switches, true in the design. Each was set false once to see its counterexample.
const
  LOAD_OLDER_ONLY          : true;   -- a load takes buffered bytes only from older stores
  MERGE_AFTER_CHECK        : true;   -- a store merges into an older entry only when it is answered
  DRAIN_HOLD               : true;   -- no drain to a word between its read and its clean syndrome or write-back
  DRAIN_OTHER_BANK         : true;   -- a drain never takes the bank that the access in cycle 1 reads
  REPLAY_CANCELS_YOUNGER   : true;   -- accesses behind a replay are cancelled and run again in order
  MERGE_AT_CORRECTION      : true;   -- buffered bytes are merged over the corrected word at edge 7
  SNOOP_DRAINS_FIRST       : true;   -- a snoop of a dirty line waits for the line's entries to drain
  VICTIM_DRAINS_FIRST      : true;   -- so does the victim read of a miss
  CORRECT_BEFORE_SEND      : true;   -- snoop and victim data go through the corrector

  -- The switch runs turn the idle check off, so that each trace ends at the failing edge.
  IDLE_CHECK : true;

  ENTRIES : 2;
  QUEUE   : 4;

type
  Line     : 0..1;
  Word     : 0..1;   -- word 0 in the even bank, word 1 in the odd bank
  Lane     : 0..1;
  Bit      : 0..1;
  Entry    : 0..ENTRIES-1;
  EntryRef : 0..ENTRIES;   -- ENTRIES stands for none
  Slot     : 0..QUEUE-1;
  Age      : 0..QUEUE;

  Bytes   : array [Lane] of Bit;
  Enables : array [Lane] of boolean;

  LineState : enum { I, S, E, M };
  Kind      : enum { Load, Store };

  Access : record
    valid     : boolean;
    kind      : Kind;
    line      : Line;
    word      : Word;
    enable    : Enables;
    data      : Bytes;
    age       : Age;        -- accepted earlier and not yet answered
    entry     : EntryRef;
    older     : array [Entry] of boolean;
    hit       : boolean;    -- tag read at edge 2
    read      : Bytes;      -- data read at edge 2
    readError : boolean;    -- nonzero syndrome
  end;

  BufferEntry : record
    valid    : boolean;
    line     : Line;        -- for the checks only; the design keeps set, way and word
    word     : Word;
    enable   : Enables;
    data     : Bytes;
    answered : boolean;
  end;

  ArrayWord : record
    data  : Bytes;          -- as stored, lane 0 flipped while syndrome is set
    syndrome : boolean;
  end;

var
  tagState : LineState;
  tagLine  : Line;
  dataArray : array [Word] of ArrayWord;
  buffer   : array [Entry] of BufferEntry;   -- oldest first

  stage          : array [1..3] of Access;   -- after edges 1, 2 and 3
  corrector      : Access;
  correctorCycle : 4..6;
  queue          : array [Slot] of Access;  -- cancelled accesses, oldest first
  queueCount     : 0..QUEUE;

  missActive    : boolean;
  missLine      : Line;
  missExclusive : boolean;

  upsetDone : boolean;

  -- reference
  memory    : array [Line] of array [Word] of Bytes;
  committed : array [Line] of array [Word] of Bytes;   -- every answered store
  latest    : array [Word] of Bytes;   -- line 0 with every accepted store, to choose the next store's data

  -- scratch of one clock edge, always clear between rules
  answeredThisEdge : 0..2;
  dropEntry        : array [Entry] of boolean;

-- Functions

function sameBytes(a : Bytes; b : Bytes) : boolean;
begin
  return forall l : Lane do a[l] = b[l] end;
end;

function fullWord(a : Access) : boolean;
begin
  return forall l : Lane do a.enable[l] end;
end;

-- loads and partial stores read the data word, full-word stores do not
function readsData(a : Access) : boolean;
begin
  return a.kind = Load | !fullWord(a);
end;

function corrected(data : Bytes; syndrome : boolean) : Bytes;
var result : Bytes;
begin
  result := data;
  if syndrome then
    result[0] := 1 - result[0];
  end;
  return result;
end;

function bufferEmpty() : boolean;
begin
  return forall e : Entry do !buffer[e].valid end;
end;

function freeEntry() : boolean;
begin
  return exists e : Entry do !buffer[e].valid end;
end;

function pipelineEmpty() : boolean;
begin
  return forall s : 1..3 do !stage[s].valid end & !corrector.valid;
end;

function outstanding() : Age;
var count : Age;
begin
  count := queueCount;
  for s : 1..3 do
    if stage[s].valid then
      count := count + 1;
    end;
  end;
  if corrector.valid then
    count := count + 1;
  end;
  return count;
end;

function lineHere(l : Line) : boolean;
begin
  return tagState != I & tagLine = l;
end;

-- The design matches entries by set, way and word. With one set and one way that is the word.
function overlayEntries(base : Bytes; a : Access; all : boolean) : Bytes;
var result : Bytes;
begin
  result := base;
  for e : Entry do
    if buffer[e].valid & buffer[e].word = a.word & (all | a.older[e]) &
       (a.entry = ENTRIES | e != a.entry) then
      for l : Lane do
        if buffer[e].enable[l] then
          result[l] := buffer[e].data[l];
        end;
      end;
    end;
  end;
  return result;
end;

function portReady() : boolean;
begin
  return !missActive & !corrector.valid & queueCount = 0 & freeEntry();
end;

function queueIssue() : boolean;
begin
  return queueCount > 0 & !missActive & !corrector.valid &
         (queue[0].kind = Load | freeEntry());
end;

function drainable(d : Entry) : boolean;
begin
  if !buffer[d].valid | !buffer[d].answered then
    return false;
  end;

  -- entries of one word drain in age order
  for j : Entry do
    if j < d & buffer[j].valid & buffer[j].word = buffer[d].word then
      return false;
    end;
  end;

  if DRAIN_OTHER_BANK & stage[1].valid & readsData(stage[1]) & stage[1].word = buffer[d].word then
    return false;
  end;

  if DRAIN_HOLD then
    for s : 2..3 do
      if stage[s].valid & readsData(stage[s]) & stage[s].word = buffer[d].word then
        return false;
      end;
    end;
    if corrector.valid & readsData(corrector) & corrector.word = buffer[d].word then
      return false;
    end;
  end;

  return true;
end;

procedure clearAccess(var a : Access);
begin
  undefine a;
  a.valid := false;
end;

-- a cancelled access keeps only what it was offered with
procedure stripAccess(var a : Access);
begin
  undefine a.entry;
  undefine a.older;
  undefine a.hit;
  undefine a.read;
  undefine a.readError;
end;

procedure dropLine();
begin
  tagState := I;
  undefine tagLine;
  undefine dataArray;
end;

-- Final response. A load is checked, a store is applied to the reference and its entry
-- is completed with the old word or merged into the youngest older entry of its word.
procedure answer(a : Access; seen : Bytes; drain : EntryRef);
var target : EntryRef;
begin
  assert a.age = answeredThisEdge "answers in order of acceptance";
  answeredThisEdge := answeredThisEdge + 1;

  if a.kind = Load then
    assert sameBytes(seen, committed[a.line][a.word]) "load returns the latest older store over the array";
    return;
  end;

  assert (tagState = E | tagState = M) & tagLine = a.line "store answered on an owned line";
  tagState := M;
  for l : Lane do
    if a.enable[l] then
      committed[a.line][a.word][l] := a.data[l];
    end;
  end;

  if a.entry = ENTRIES then
    return;
  end;

  target := ENTRIES;
  if MERGE_AFTER_CHECK then
    for j : Entry do
      if j < a.entry & buffer[j].valid & buffer[j].answered & buffer[j].word = a.word &
         (drain = ENTRIES | j != drain) then
        target := j;
      end;
    end;
  end;

  if target != ENTRIES then
    for l : Lane do
      if a.enable[l] then
        buffer[target].data[l] := a.data[l];
      end;
    end;
    dropEntry[a.entry] := true;
  else
    for l : Lane do
      if !a.enable[l] then
        buffer[a.entry].data[l] := seen[l];
      end;
      buffer[a.entry].enable[l] := true;
    end;
    buffer[a.entry].answered := true;
  end;
end;

procedure renumber(var a : Access; map : array [Entry] of EntryRef);
var older : array [Entry] of boolean;
begin
  if !a.valid then
    return;
  end;
  for e : Entry do
    older[e] := false;
  end;
  for e : Entry do
    if a.older[e] & map[e] != ENTRIES then
      older[map[e]] := true;
    end;
  end;
  a.older := older;
  if a.entry != ENTRIES then
    a.entry := map[a.entry];
  end;
end;

-- Removes dropped entries, keeps the rest in age order and renumbers the references.
procedure compactBuffer();
var next : array [Entry] of BufferEntry;
var map : array [Entry] of EntryRef;
var count : 0..ENTRIES;
begin
  count := 0;
  undefine next;
  for e : Entry do
    if buffer[e].valid & !dropEntry[e] then
      next[count] := buffer[e];
      map[e] := count;
      count := count + 1;
    else
      map[e] := ENTRIES;
    end;
  end;
  for e : Entry do
    if e >= count then
      next[e].valid := false;
    end;
    dropEntry[e] := false;
  end;
  buffer := next;

  for s : 1..3 do
    renumber(stage[s], map);
  end;
  renumber(corrector, map);
end;

procedure cancelInto(var a : Access; var list : array [Slot] of Access; var count : 0..QUEUE);
begin
  if !a.valid then
    return;
  end;
  if a.kind = Store & !isundefined(a.entry) then
    if a.entry != ENTRIES then
      dropEntry[a.entry] := true;
    end;
  end;
  stripAccess(a);
  list[count] := a;
  count := count + 1;
  clearAccess(a);
end;

-- One rising edge of clk, with the drain written at this edge and the access offered
-- in the cycle before it.
procedure clockEdge(offer : Access; drain : EntryRef);
var before : array [Word] of ArrayWord;
var incoming : Access;
var leaving : Access;
var read : Access;
var cancelled : array [Slot] of Access;
var cancelCount : 0..QUEUE;
var cancelYounger : boolean;
var joined : array [Slot] of Access;
var seen : Bytes;
var target : EntryRef;
var free : EntryRef;
begin
  before := dataArray;
  undefine cancelled;
  cancelCount := 0;
  cancelYounger := false;

  -- request register, cancelled accesses ahead of the port
  clearAccess(incoming);
  if queueIssue() then
    incoming := queue[0];
    for q : Slot do
      if q < QUEUE - 1 then
        queue[q] := queue[q + 1];
      end;
    end;
    clearAccess(queue[QUEUE - 1]);
    queueCount := queueCount - 1;
  elsif offer.valid & portReady() then
    incoming := offer;
    incoming.age := outstanding();
    if offer.kind = Store then
      for l : Lane do
        if offer.enable[l] then
          latest[offer.word][l] := offer.data[l];
        end;
      end;
    end;
  end;

  -- drain written at this edge
  if drain != ENTRIES then
    assert tagState = M & tagLine = buffer[drain].line "drain into the line it was stored for";
    dataArray[buffer[drain].word].data := buffer[drain].data;
    dataArray[buffer[drain].word].syndrome := false;
    dropEntry[drain] := true;
  end;

  -- edge 7, corrected word written back and answered
  if corrector.valid then
    if correctorCycle = 6 then
      seen := corrected(corrector.read, corrector.readError);
      -- a snoop may have invalidated the line meanwhile, and the write-back into the empty way is harmless
      if tagState != I then
        dataArray[corrector.word].data := seen;
        dataArray[corrector.word].syndrome := false;
      end;
      if MERGE_AT_CORRECTION then
        seen := overlayEntries(seen, corrector, false);
      end;
      answer(corrector, seen, drain);
      clearAccess(corrector);
      undefine correctorCycle;
    else
      correctorCycle := correctorCycle + 1;
    end;
  end;

  -- edge 4, tag compare and syndrome
  if stage[3].valid then
    leaving := stage[3];
    clearAccess(stage[3]);
    if !leaving.hit then
      assert !missActive "second miss outstanding";
      missActive := true;
      missLine := leaving.line;
      missExclusive := leaving.kind = Store;
      cancelInto(leaving, cancelled, cancelCount);
      cancelYounger := true;
    elsif readsData(leaving) & leaving.readError then
      corrector := leaving;
      correctorCycle := 4;
      cancelYounger := REPLAY_CANCELS_YOUNGER;
    else
      undefine seen;
      if readsData(leaving) then
        seen := overlayEntries(leaving.read, leaving, leaving.kind = Load & !LOAD_OLDER_ONLY);
      end;
      answer(leaving, seen, drain);
    end;
  end;

  if cancelYounger then
    cancelInto(stage[2], cancelled, cancelCount);
    cancelInto(stage[1], cancelled, cancelCount);
    cancelInto(incoming, cancelled, cancelCount);

    assert cancelCount + queueCount <= QUEUE "more cancelled accesses than the queue holds";
    undefine joined;
    for q : Slot do
      if q < cancelCount then
        joined[q] := cancelled[q];
      elsif q < cancelCount + queueCount then
        joined[q] := queue[q - cancelCount];
      else
        joined[q].valid := false;
      end;
    end;
    queue := joined;
    queueCount := cancelCount + queueCount;
  else
    stage[3] := stage[2];

    -- edge 2, tag and data read
    read := stage[1];
    if read.valid then
      read.hit := lineHere(read.line) & (read.kind = Load | tagState = E | tagState = M);
      if read.hit & readsData(read) then
        read.read := before[read.word].data;
        read.readError := before[read.word].syndrome;
        -- a write and a read of one single-port bank in a cycle leave the read data invalid
        if drain != ENTRIES then
          if buffer[drain].word = read.word then
            for l : Lane do
              read.read[l] := 1 - read.read[l];
            end;
            read.readError := false;
          end;
        end;
      end;
    end;
    stage[2] := read;
    clearAccess(stage[1]);
  end;

  compactBuffer();

  -- edge 1, entry allocated for a store
  if incoming.valid then
    for e : Entry do
      incoming.older[e] := buffer[e].valid;
    end;
    incoming.entry := ENTRIES;
    if incoming.kind = Store then
      target := ENTRIES;
      free := ENTRIES;
      for e : Entry do
        if buffer[e].valid & buffer[e].answered & buffer[e].word = incoming.word then
          target := e;
        end;
        if !buffer[e].valid & free = ENTRIES then
          free := e;
        end;
      end;
      if !MERGE_AFTER_CHECK & target != ENTRIES then
        for l : Lane do
          if incoming.enable[l] then
            buffer[target].data[l] := incoming.data[l];
          end;
        end;
      else
        assert free != ENTRIES "store accepted with the buffer full";
        buffer[free].valid := true;
        buffer[free].line := incoming.line;
        buffer[free].word := incoming.word;
        buffer[free].enable := incoming.enable;
        buffer[free].data := incoming.data;
        buffer[free].answered := false;
        incoming.entry := free;
      end;
    end;
    stage[1] := incoming;
  end;

  -- ages count only accesses not yet answered
  if answeredThisEdge > 0 then
    for s : 1..3 do
      if stage[s].valid then
        stage[s].age := stage[s].age - answeredThisEdge;
      end;
    end;
    if corrector.valid then
      corrector.age := corrector.age - answeredThisEdge;
    end;
    for q : Slot do
      if q < queueCount then
        queue[q].age := queue[q].age - answeredThisEdge;
      end;
    end;
  end;
  answeredThisEdge := 0;
end;

-- Sends the line on the victim channel, through the corrector, as a snoop answer or a write-back.
procedure sendLine(snoop : boolean);
var value : Bytes;
begin
  for w : Word do
    value := dataArray[w].data;
    if CORRECT_BEFORE_SEND then
      value := corrected(value, dataArray[w].syndrome);
      dataArray[w].data := value;
      dataArray[w].syndrome := false;
    end;
    if snoop then
      assert sameBytes(value, committed[tagLine][w]) "snoop data holds every answered store";
    else
      assert sameBytes(value, committed[tagLine][w]) "write-back holds every answered store";
    end;
    memory[tagLine][w] := value;
  end;
end;

-- Clock edges

ruleset drain : EntryRef do

  rule "edge"
    drain = ENTRIES | drainable(drain)
  ==>
  var offer : Access;
  begin
    clearAccess(offer);
    clockEdge(offer, drain);
  end;

  ruleset line : Line; word : Word do

    rule "edge, load offered"
      (line = 0 | word = 0) & portReady() & (drain = ENTRIES | drainable(drain))
    ==>
    var offer : Access;
    begin
      undefine offer;
      offer.valid := true;
      offer.kind := Load;
      offer.line := line;
      offer.word := word;
      clockEdge(offer, drain);
    end;

    -- Enables 1 is the partial store (lane 0), 3 the full word. Line 1 is only loaded, which
    -- keeps its data fixed and still makes it a victim's replacement.
    ruleset enables : 1..3 do
      rule "edge, store offered"
        line = 0 & enables != 2 & portReady() & (drain = ENTRIES | drainable(drain))
      ==>
      var offer : Access;
      begin
        undefine offer;
        offer.valid := true;
        offer.kind := Store;
        offer.line := line;
        offer.word := word;
        offer.enable[0] := enables != 2;
        offer.enable[1] := enables != 1;
        for l : Lane do
          if offer.enable[l] then
            offer.data[l] := 1 - latest[word][l];
          end;
        end;
        clockEdge(offer, drain);
      end;
    end;

  end;

end;

-- One flipped bit, at any time, in the even word of the resident line. The odd word's
-- upset is the same case with the banks exchanged.

rule "single upset"
  !upsetDone & tagState != I
==>
begin
  dataArray[0].data[0] := 1 - dataArray[0].data[0];
  dataArray[0].syndrome := true;
  upsetDone := true;
end;

-- Directory side. Each rule stands for a sequence that takes the lookup cycles it needs
-- while no access is in the pipeline.

-- A snoop is modelled as one step between two edges, at any moment its condition holds.
-- It does not wait for the accesses in flight, whose stores already hold entries. Snoops
-- address line 0, the line that is written.
ruleset line : Line; invalidate : boolean do
  rule "snoop"
    line = 0 & (!SNOOP_DRAINS_FIRST | !lineHere(line) | bufferEmpty())
  ==>
  begin
    if lineHere(line) then
      if tagState = M then
        sendLine(true);
      end;
      if invalidate then
        dropLine();
      else
        tagState := S;
      end;
    end;
  end;
end;

rule "victim read or dropped"
  missActive & tagState != I & tagLine != missLine &
  (!VICTIM_DRAINS_FIRST | tagState != M | bufferEmpty())
==>
begin
  assert pipelineEmpty() "victim read with accesses in flight";
  if tagState = M then
    sendLine(false);
  end;
  dropLine();
end;

ruleset exclusive : boolean do
  rule "fill"
    missActive & (tagState = I | tagLine = missLine) & (exclusive | !missExclusive)
  ==>
  begin
    assert bufferEmpty() "fill into a way with entries pending";
    for w : Word do
      assert sameBytes(memory[missLine][w], committed[missLine][w]) "fill holds every answered store";
      dataArray[w].data := memory[missLine][w];
      dataArray[w].syndrome := false;
    end;
    tagLine := missLine;
    if !exclusive then
      tagState := S;
    elsif missExclusive then
      tagState := M;
    else
      tagState := E;
    end;
    missActive := false;
    undefine missLine;
    undefine missExclusive;
  end;
end;

-- Deadlock check. Rumur's own liveness search is too slow at this size, so every state is
-- run forward with the port idle, the oldest ready entry drained at each edge and the fill
-- granted at once. It must come to rest within 40 edges, and the state is then restored.

function firstDrainable() : EntryRef;
begin
  for e : Entry do
    if drainable(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function atRest() : boolean;
begin
  return outstanding() = 0 & bufferEmpty() & !missActive;
end;

rule "check: with the port idle every access is answered and every store written"
  IDLE_CHECK & !atRest()
==>
var savedTagState : LineState;
var savedTagLine : Line;
var savedDataArray : array [Word] of ArrayWord;
var savedBuffer : array [Entry] of BufferEntry;
var savedStage : array [1..3] of Access;
var savedCorrector : Access;
var savedCorrectorCycle : 4..6;
var savedQueue : array [Slot] of Access;
var savedQueueCount : 0..QUEUE;
var savedMissActive : boolean;
var savedMissLine : Line;
var savedMissExclusive : boolean;
var savedMemory : array [Line] of array [Word] of Bytes;
var savedCommitted : array [Line] of array [Word] of Bytes;
var savedLatest : array [Word] of Bytes;
var idle : Access;
var edges : 0..40;
begin
  savedTagState := tagState;
  undefine savedTagLine;
  if !isundefined(tagLine) then
    savedTagLine := tagLine;
  end;
  savedDataArray := dataArray;
  savedBuffer := buffer;
  savedStage := stage;
  savedCorrector := corrector;
  undefine savedCorrectorCycle;
  if !isundefined(correctorCycle) then
    savedCorrectorCycle := correctorCycle;
  end;
  savedQueue := queue;
  savedQueueCount := queueCount;
  savedMissActive := missActive;
  undefine savedMissLine;
  undefine savedMissExclusive;
  if missActive then
    savedMissLine := missLine;
    savedMissExclusive := missExclusive;
  end;
  savedMemory := memory;
  savedCommitted := committed;
  savedLatest := latest;

  clearAccess(idle);
  edges := 0;
  while !atRest() & edges < 40 do
    if missActive & pipelineEmpty() & tagState != I & tagLine != missLine &
       (tagState != M | bufferEmpty()) then
      if tagState = M then
        sendLine(false);
      end;
      dropLine();
    elsif missActive & pipelineEmpty() & (tagState = I | tagLine = missLine) & bufferEmpty() then
      for w : Word do
        dataArray[w].data := memory[missLine][w];
        dataArray[w].syndrome := false;
      end;
      tagLine := missLine;
      if missExclusive then
        tagState := M;
      else
        tagState := E;
      end;
      missActive := false;
      undefine missLine;
      undefine missExclusive;
    else
      clockEdge(idle, firstDrainable());
    end;
    edges := edges + 1;
  end;
  assert atRest() "with the port idle the cache comes to rest";

  tagState := savedTagState;
  undefine tagLine;
  if !isundefined(savedTagLine) then
    tagLine := savedTagLine;
  end;
  dataArray := savedDataArray;
  buffer := savedBuffer;
  stage := savedStage;
  corrector := savedCorrector;
  undefine correctorCycle;
  if !isundefined(savedCorrectorCycle) then
    correctorCycle := savedCorrectorCycle;
  end;
  queue := savedQueue;
  queueCount := savedQueueCount;
  missActive := savedMissActive;
  undefine missLine;
  undefine missExclusive;
  if savedMissActive then
    missLine := savedMissLine;
    missExclusive := savedMissExclusive;
  end;
  memory := savedMemory;
  committed := savedCommitted;
  latest := savedLatest;
end;

startstate
begin
  tagState := I;
  undefine tagLine;
  undefine dataArray;
  undefine buffer;
  for e : Entry do
    buffer[e].valid := false;
    dropEntry[e] := false;
  end;

  for s : 1..3 do
    clearAccess(stage[s]);
  end;
  clearAccess(corrector);
  undefine correctorCycle;
  for q : Slot do
    clearAccess(queue[q]);
  end;
  queueCount := 0;

  missActive := false;
  undefine missLine;
  undefine missExclusive;
  upsetDone := false;

  for l : Line do
    for w : Word do
      for b : Lane do
        memory[l][w][b] := 0;
        committed[l][w][b] := 0;
        latest[w][b] := 0;
      end;
    end;
  end;
  answeredThisEdge := 0;
end;

-- Properties

invariant "answered entries belong to the resident dirty line"
  forall e : Entry do
    (buffer[e].valid & buffer[e].answered) -> (tagState = M & tagLine = buffer[e].line)
  end;

function lineCurrent(w : Word) : boolean;
var value : Bytes;
begin
  value := corrected(dataArray[w].data, dataArray[w].syndrome);
  for e : Entry do
    if buffer[e].valid & buffer[e].answered & buffer[e].word = w then
      value := buffer[e].data;
    end;
  end;
  return sameBytes(value, committed[tagLine][w]);
end;

invariant "the resident line and its entries hold every answered store"
  tagState != I -> forall w : Word do lineCurrent(w) end;

invariant "memory holds every answered store of a line not held dirty"
  forall l : Line do
    !(tagState = M & tagLine = l) ->
      forall w : Word do sameBytes(memory[l][w], committed[l][w]) end
  end;

