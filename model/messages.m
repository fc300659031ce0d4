const
  CORES : 2;
  FRAMES : 2;
  ENTRIES : 2;
  VPNS : 2;
  PTES : 3;                          -- page 0 and 1 of table 0, page 0 of table 1
  PAGES : 4;
  CHANNEL_DEPTH : 3;

  -- SCOPE
  CORE_DROPS : true;                 -- cores drop translations and send eviction notices
  CACHE_REPLACEMENT : true;          -- lookups can find their way replaced
  PTE_CHANGES : true;                -- software changes PTE 0
  ROOT_WRITES : true;                -- software rewrites the context root once
  FOREIGN_BLOCK : false;             -- a second block walks the PTE of page 1
  CHANGE_CACHED_ONLY : false;        -- software changes only PTEs that have VC set
  CHECK_CACHE_MATCHES_MEMORY : true; -- false lets a run go on to the failure that a stale way causes

  -- RULES
  -- The values below are the adopted rules. Each counterexample run of model/run_models.py changes one of them
  -- and expects the failure that it names.
  MARK_STALE : true;                 -- locks, invalidates and root writes mark walks and entries stale
  LEAF_READ_CHECKS_LOCK : true;      -- a leaf read issued while its PTE is locked is stale
  ALLOCATION_FILLS : true;           -- an allocation fills its final PTE, its walk fills nothing
  STALE_ALLOCATION_FILLS : false;    -- an allocation fills even when its entry was marked stale
  EVICTION_INVALIDATES : true;       -- an eviction invalidates the ways it matches instead of writing them
  UPDATE_MATCHES_CONTENT : true;     -- an update matches only ways that hold the PTE it replaces
  ROOT_WRITE_INVALIDATES : true;     -- a root write removes the slot's ways from the PTE cache
  SET_CANCELS_OLDER_CLEAR : true;    -- a residence set cancels queued clears of its core and frame
  STOP_ORDERS_PAGE_WRITES : true;    -- the memory stop orders any access to a page behind writes to it
  EVICT_PAGE_COMMAND : 2;            -- 0 none, 1 when software sees VC, 2 before every change, 3 by frame
  NOTICE_NEXT_MISS_ONLY : true;      -- a miss carries one notice and the core drops its other notices
  ACK_VOIDS_NOTICE : true;           -- a shootdown of F drops the core's unsent notice for F
  ACK_CANCELS_SENT_NOTICE : true;    -- taking the acknowledgment voids the core's notice for F on its way
  ANSWER_CANCELS_SENT_NOTICE : true; -- a response naming F voids the core's notice for F on its way
  SHARED_PTE_NONCACHEABLE : true;    -- software marks the PTE that a second block walks non-cacheable
  WAIT_FOR_PAGE_ENTRIES : false;     -- the evictor also waits for every entry of the page

type
  Core : scalarset(CORES);
  Frame : scalarset(FRAMES);
  Entry : scalarset(ENTRIES);
  Vpn : 0..VPNS-1;
  Pte : 0..PTES-1;
  Page : 0..PAGES-1;
  Table : 0..1;
  Depth : 0..CHANNEL_DEPTH;
  Position : 0..CHANNEL_DEPTH-1;

  PteKind : enum { PHYSICAL, CACHED };

  PteWord : record
    kind : PteKind;
    page : Page;                     -- PHYSICAL only
    frame : Frame;                   -- CACHED only
    nc : boolean;
    pu : boolean;
  end;

  Answer : record
    cached : boolean;
    frame : Frame;
    page : Page;
  end;

  TlbEntry : record
    valid : boolean;
    answer : Answer;
  end;

  MissState : enum { IDLE, LIVE, DISCARD };

  MessageKind : enum { RESPONSE, SHOOTDOWN };

  Message : record
    kind : MessageKind;
    vpn : Vpn;
    answer : Answer;
    frame : Frame;
  end;

  Channel : record
    count : Depth;
    message : array [Position] of Message;
  end;

  Request : record
    valid : boolean;
    vpn : Vpn;
    notice : boolean;
    frame : Frame;
  end;

  EntryState : enum { FREE, LOOKUP, WALK, WALK_READ, REPLAY, ALLOC_LOCK, ALLOC_PU, DONE };

  MissEntry : record
    state : EntryState;
    vpn : Vpn;
    pte : Pte;
    waiter : array [Core] of boolean;
    stale : boolean;
    word : PteWord;
    frame : Frame;
    answer : Answer;
  end;

  FrameState : enum { EMPTY, FILLING, VALID };

  FrameInfo : record
    state : FrameState;
    page : Page;
    pte : Pte;
    vpn : Vpn;
    current : boolean;
    resident : array [Core] of boolean;
  end;

  MemoryPage : record
    current : boolean;
    pending : boolean;
    pendingCurrent : boolean;
  end;

  CacheWay : record
    valid : boolean;
    word : PteWord;
  end;

  EvictState : enum { EV_IDLE, EV_LOCKED, EV_PU, EV_SHOOT, EV_WRITEBACK };

  Evictor : record
    state : EvictState;
    frame : Frame;
    pte : Pte;
    vpn : Vpn;
    page : Page;
    command : boolean;
    waiting : array [Core] of boolean;
  end;

  CommandState : enum { CMD_IDLE, CMD_WAIT, CMD_EVICTING, CMD_HELD, CMD_NO_PAGE };
  SoftwareState : enum { SW_IDLE, SW_READ, SW_COMMAND, SW_WRITTEN };

var
  -- CORES
  tlb : array [Core] of array [Vpn] of TlbEntry;
  miss : array [Core] of array [Vpn] of MissState;
  notice : array [Core] of array [Frame] of boolean;
  port : array [Core] of Request;
  channel : array [Core] of Channel;
  ack : array [Core] of boolean;

  -- BLOCK
  entry : array [Entry] of MissEntry;
  cache : array [Vpn] of CacheWay;
  frame : array [Frame] of FrameInfo;
  setPending : array [Core] of array [Frame] of boolean;
  clearQueue : record valid : boolean; core : Core; frame : Frame; end;
  evictor : Evictor;
  command : record state : CommandState; pte : Pte; frame : Frame; end;

  -- MEMORY AND SOFTWARE
  table : Table;
  pte : array [Pte] of PteWord;
  owner : array [Pte] of Page;
  memory : array [Page] of MemoryPage;
  software : record state : SoftwareState; pte : Pte; frame : Frame; end;
  drain : boolean;

-- HELPERS

function leaf(t : Table; v : Vpn) : Pte;
begin
  if v = 1 then
    return 1;
  elsif t = 0 then
    return 0;
  else
    return 2;
  endif;
end;

function vpnOf(a : Pte) : Vpn;
begin
  if a = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function sameWord(x : PteWord; y : PteWord) : boolean;
begin
  if x.kind != y.kind | x.nc != y.nc | x.pu != y.pu then
    return false;
  elsif x.kind = PHYSICAL then
    return x.page = y.page;
  else
    return x.frame = y.frame;
  endif;
end;

-- Without UPDATE_MATCHES_CONTENT an update takes the way whose tag matches. With it, an update takes a way only
-- when the way holds the mapping being replaced (the same frame, or the same physical page).
function updates(way : CacheWay; old : PteWord) : boolean;
begin
  if !way.valid then
    return false;
  elsif !UPDATE_MATCHES_CONTENT then
    return true;
  elsif old.kind = CACHED then
    return way.word.kind = CACHED & way.word.frame = old.frame;
  else
    return way.word.kind = PHYSICAL & way.word.page = old.page;
  endif;
end;

function pteLocked(a : Pte) : boolean;
begin
  return (exists e : Entry do
            (entry[e].state = ALLOC_LOCK | entry[e].state = ALLOC_PU)
            & entry[e].pte = a
          end)
       | (evictor.state != EV_IDLE & evictor.pte = a)
       | ((command.state = CMD_EVICTING | command.state = CMD_HELD) & command.pte = a);
end;

function frameLocked(f : Frame) : boolean;
begin
  return (evictor.state != EV_IDLE & evictor.frame = f) | frame[f].state = FILLING;
end;

function answering(f : Frame) : boolean;
begin
  return (exists e : Entry do
            entry[e].state = DONE & entry[e].answer.cached & entry[e].answer.frame = f
          end)
       | (exists c : Core do setPending[c][f] end);
end;

-- Software changes PTE 0 only, which gives it page 3 and then its old page back.
function changeable(a : Pte) : boolean;
begin
  return a = 0 & !pte[a].nc;
end;

function pageInUse(p : Page) : boolean;
begin
  return exists a : Pte do owner[a] = p end;
end;

function anyNotice(c : Core) : boolean;
begin
  return exists f : Frame do notice[c][f] end;
end;

procedure physicalWord(var w : PteWord; p : Page; nc : boolean; pu : boolean);
begin
  undefine w;
  w.kind := PHYSICAL;
  w.page := p;
  w.nc := nc;
  w.pu := pu;
end;

procedure cachedWord(var w : PteWord; f : Frame; pu : boolean);
begin
  undefine w;
  w.kind := CACHED;
  w.frame := f;
  w.nc := false;
  w.pu := pu;
end;

procedure freeEntry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].stale := false;
  for c : Core do
    entry[e].waiter[c] := false;
  end;
end;

procedure markStale(v : Vpn);
begin
  if MARK_STALE then
    for e : Entry do
      if entry[e].state != FREE & entry[e].vpn = v then
        entry[e].stale := true;
      endif;
    end;
  endif;
end;

procedure markStaleOthers(v : Vpn; self : Entry);
begin
  if MARK_STALE then
    for e : Entry do
      if e != self & entry[e].state != FREE & entry[e].vpn = v then
        entry[e].stale := true;
      endif;
    end;
  endif;
end;

procedure push(c : Core; m : Message);
begin
  assert channel[c].count < CHANNEL_DEPTH "response channel overflow";
  channel[c].message[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

procedure pop(c : Core);
begin
  for i : Position do
    if i + 1 < channel[c].count then
      channel[c].message[i] := channel[c].message[i + 1];
    endif;
  end;
  channel[c].count := channel[c].count - 1;
  undefine channel[c].message[channel[c].count];
end;

-- A core drops a translation. A cached one leaves an eviction notice for its next miss.
procedure dropTranslation(c : Core; v : Vpn);
begin
  if tlb[c][v].answer.cached then
    notice[c][tlb[c][v].answer.frame] := true;
  endif;
  undefine tlb[c][v];
  tlb[c][v].valid := false;
end;

-- Software gives PTE a a fresh page and drops the translations that cores hold for it.
procedure softwareRemap(a : Pte; p : Page);
begin
  owner[a] := p;
  physicalWord(pte[a], p, false, false);

  if memory[p].pending & STOP_ORDERS_PAGE_WRITES then
    memory[p].pending := false;
  endif;
  memory[p].current := true;
  memory[p].pendingCurrent := false;
  for f : Frame do
    if frame[f].state != EMPTY & frame[f].page = p then
      frame[f].current := false;
    endif;
  end;

  if leaf(table, vpnOf(a)) = a then
    for c : Core do
      if tlb[c][vpnOf(a)].valid then
        dropTranslation(c, vpnOf(a));
      endif;
      if miss[c][vpnOf(a)] = LIVE then
        miss[c][vpnOf(a)] := DISCARD;
      endif;
    end;
  endif;
end;

-- START

startstate
begin
  for c : Core do
    for v : Vpn do
      undefine tlb[c][v];
      tlb[c][v].valid := false;
      miss[c][v] := IDLE;
    end;
    for f : Frame do
      notice[c][f] := false;
      setPending[c][f] := false;
    end;
    undefine port[c];
    port[c].valid := false;
    undefine channel[c];
    channel[c].count := 0;
    ack[c] := false;
  end;

  for e : Entry do
    freeEntry(e);
  end;

  for v : Vpn do
    undefine cache[v];
    cache[v].valid := false;
  end;

  for f : Frame do
    undefine frame[f];
    frame[f].state := EMPTY;
    for c : Core do
      frame[f].resident[c] := false;
    end;
  end;

  undefine clearQueue;
  clearQueue.valid := false;
  undefine evictor;
  evictor.state := EV_IDLE;
  undefine command;
  command.state := CMD_IDLE;
  undefine software;
  software.state := SW_IDLE;

  drain := false;
  table := 0;
  for a : Pte do
    owner[a] := a;
    physicalWord(pte[a], a, a = 1 & FOREIGN_BLOCK & SHARED_PTE_NONCACHEABLE, false);
  end;
  for p : Page do
    memory[p].current := true;
    memory[p].pending := false;
    memory[p].pendingCurrent := false;
  end;
end;

-- CORE RULES

ruleset c : Core; v : Vpn do

  rule "core misses without a notice"
    !drain & !tlb[c][v].valid & miss[c][v] = IDLE & !port[c].valid & !anyNotice(c)
  ==>
  begin
    miss[c][v] := LIVE;
    port[c].valid := true;
    port[c].vpn := v;
    port[c].notice := false;
  end;

  rule "core drops a translation"
    CORE_DROPS & !drain & tlb[c][v].valid
  ==>
  begin
    dropTranslation(c, v);
  end;

end;

ruleset c : Core; v : Vpn; f : Frame do

  rule "core misses with a notice"
    !drain & !tlb[c][v].valid & miss[c][v] = IDLE & !port[c].valid & notice[c][f]
  ==>
  begin
    miss[c][v] := LIVE;
    port[c].valid := true;
    port[c].vpn := v;
    port[c].notice := true;
    port[c].frame := f;
    for g : Frame do
      if g = f | NOTICE_NEXT_MISS_ONLY then
        notice[c][g] := false;
      endif;
    end;
  end;

end;

-- Responses and shootdowns are handled in the order they arrive.
ruleset c : Core do

  rule "core takes a message"
    channel[c].count > 0
  ==>
  begin
    alias m : channel[c].message[0] do
      if m.kind = RESPONSE then
        assert miss[c][m.vpn] != IDLE "response without a miss";
        if miss[c][m.vpn] = LIVE then
          assert !tlb[c][m.vpn].valid "response for a held translation";
          tlb[c][m.vpn].valid := true;
          tlb[c][m.vpn].answer := m.answer;
        endif;
        miss[c][m.vpn] := IDLE;
      else
        assert !ack[c] "second shootdown before acknowledgment";
        for v : Vpn do
          if tlb[c][v].valid & tlb[c][v].answer.cached & tlb[c][v].answer.frame = m.frame then
            undefine tlb[c][v];
            tlb[c][v].valid := false;
          endif;
        end;
        if ACK_VOIDS_NOTICE then
          notice[c][m.frame] := false;
        endif;
        ack[c] := true;
      endif;
    end;
    pop(c);
  end;

end;

-- MISS TABLE

procedure takeNotice(c : Core);
begin
  if port[c].notice & !clearQueue.valid then
    clearQueue.valid := true;
    clearQueue.core := c;
    clearQueue.frame := port[c].frame;
  endif;
  undefine port[c];
  port[c].valid := false;
end;

function mergeable(e : Entry; v : Vpn) : boolean;
begin
  return entry[e].state != FREE & entry[e].vpn = v & !entry[e].stale
       & !(entry[e].state = DONE & entry[e].answer.cached & frameLocked(entry[e].answer.frame));
end;

-- A cacheable PTE with VC clear needs its PTE address, which only a walk gives. A lookup that is
-- told to miss stands for a way that fills of other sets have replaced.
procedure lookUp(e : Entry; replaced : boolean);
begin
  alias way : cache[entry[e].vpn] do
    entry[e].stale := false;
    if replaced & way.valid then
      undefine way;
      way.valid := false;
    endif;
    if way.valid & way.word.kind = CACHED & !way.word.pu then
      if frameLocked(way.word.frame) then
        entry[e].state := LOOKUP;
      else
        entry[e].state := DONE;
        entry[e].answer.cached := true;
        entry[e].answer.frame := way.word.frame;
      endif;
    elsif way.valid & way.word.kind = PHYSICAL & way.word.nc & !way.word.pu then
      entry[e].state := DONE;
      entry[e].answer.cached := false;
      entry[e].answer.page := way.word.page;
    else
      entry[e].state := WALK;
      entry[e].pte := leaf(table, entry[e].vpn);
    endif;
  end;
end;

function lookupWaits(e : Entry) : boolean;
begin
  return cache[entry[e].vpn].valid & cache[entry[e].vpn].word.kind = CACHED
       & !cache[entry[e].vpn].word.pu & frameLocked(cache[entry[e].vpn].word.frame);
end;

ruleset c : Core; e : Entry; replaced : boolean do


  rule "miss merges"
    port[c].valid & mergeable(e, port[c].vpn) & !replaced
  ==>
  begin
    assert !entry[e].waiter[c] "second miss of a port on one page";
    entry[e].waiter[c] := true;
    takeNotice(c);
  end;

  rule "miss allocates an entry"
    port[c].valid & entry[e].state = FREE
    & !(exists x : Entry do mergeable(x, port[c].vpn) end)
  ==>
  begin
    entry[e].vpn := port[c].vpn;
    entry[e].waiter[c] := true;
    takeNotice(c);
    lookUp(e, replaced & CACHE_REPLACEMENT);
  end;

end;

ruleset e : Entry; replaced : boolean do

  rule "lookup after a lock"
    entry[e].state = LOOKUP & !lookupWaits(e)
  ==>
  begin
    lookUp(e, replaced & CACHE_REPLACEMENT);
  end;

end;

ruleset e : Entry do

  rule "page table read"
    entry[e].state = WALK
  ==>
  begin
    if LEAF_READ_CHECKS_LOCK & pteLocked(entry[e].pte) then
      entry[e].stale := true;
    endif;
    entry[e].word := pte[entry[e].pte];
    entry[e].state := WALK_READ;
  end;

  -- A replay behind a lock waits for the unlock, so that no retry loop can hide a stuck state.
  rule "walk response replays"
    entry[e].state = WALK_READ
    & (entry[e].stale | pteLocked(entry[e].pte) | entry[e].word.pu)
  ==>
  begin
    undefine entry[e].word;
    if pteLocked(entry[e].pte) then
      entry[e].state := REPLAY;
    else
      undefine entry[e].pte;
      lookUp(e, false);
    endif;
  end;

  rule "replay after the unlock"
    entry[e].state = REPLAY & !pteLocked(entry[e].pte)
  ==>
  begin
    undefine entry[e].pte;
    lookUp(e, false);
  end;

  rule "walk response answers"
    entry[e].state = WALK_READ
    & !entry[e].stale & !pteLocked(entry[e].pte) & !entry[e].word.pu
    & (entry[e].word.kind = CACHED | entry[e].word.nc)
  ==>
  begin
    cache[entry[e].vpn].valid := true;
    cache[entry[e].vpn].word := entry[e].word;
    entry[e].state := DONE;
    if entry[e].word.kind = CACHED then
      entry[e].answer.cached := true;
      entry[e].answer.frame := entry[e].word.frame;
    else
      entry[e].answer.cached := false;
      entry[e].answer.page := entry[e].word.page;
    endif;
    undefine entry[e].word;
    undefine entry[e].pte;
  end;

  rule "allocation sets PU"
    entry[e].state = ALLOC_LOCK
  ==>
  begin
    physicalWord(pte[entry[e].pte], entry[e].word.page, false, true);
    entry[e].state := ALLOC_PU;
  end;

  -- The page is taken as written in the cache from its fill on, so the copy in memory is old.
  rule "allocation fills and completes"
    entry[e].state = ALLOC_PU
    & !(STOP_ORDERS_PAGE_WRITES & memory[entry[e].word.page].pending)
  ==>
  begin
    alias f : entry[e].frame do
      frame[f].current := memory[entry[e].word.page].current;
      memory[entry[e].word.page].current := false;
      memory[entry[e].word.page].pendingCurrent := false;
      cachedWord(pte[entry[e].pte], f, false);
      frame[f].state := VALID;
      if !ALLOCATION_FILLS then
        if updates(cache[entry[e].vpn], entry[e].word) then
          cachedWord(cache[entry[e].vpn].word, f, false);
        endif;
      elsif !entry[e].stale | STALE_ALLOCATION_FILLS then
        cache[entry[e].vpn].valid := true;
        cachedWord(cache[entry[e].vpn].word, f, false);
      endif;
      if entry[e].stale then
        undefine entry[e].word;
        undefine entry[e].pte;
        undefine entry[e].frame;
        lookUp(e, false);
      else
        entry[e].state := DONE;
        entry[e].answer.cached := true;
        entry[e].answer.frame := f;
        undefine entry[e].word;
        undefine entry[e].pte;
        undefine entry[e].frame;
      endif;
    end;
  end;

end;

ruleset e : Entry; f : Frame do

  rule "walk response allocates"
    entry[e].state = WALK_READ
    & !entry[e].stale & !pteLocked(entry[e].pte) & !entry[e].word.pu
    & entry[e].word.kind = PHYSICAL & !entry[e].word.nc
    & frame[f].state = EMPTY
  ==>
  begin
    if !ALLOCATION_FILLS then
      cache[entry[e].vpn].valid := true;
      cache[entry[e].vpn].word := entry[e].word;
    endif;
    frame[f].state := FILLING;
    frame[f].page := entry[e].word.page;
    frame[f].pte := entry[e].pte;
    frame[f].vpn := entry[e].vpn;
    entry[e].frame := f;
    entry[e].state := ALLOC_LOCK;
    markStaleOthers(entry[e].vpn, e);
  end;

end;

ruleset e : Entry; c : Core do

  rule "entry answers a waiter"
    entry[e].state = DONE & entry[e].waiter[c]
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RESPONSE;
    m.vpn := entry[e].vpn;
    m.answer := entry[e].answer;
    push(c, m);
    entry[e].waiter[c] := false;

    if entry[e].answer.cached then
      setPending[c][entry[e].answer.frame] := true;
      if ANSWER_CANCELS_SENT_NOTICE & port[c].valid & port[c].notice
         & port[c].frame = entry[e].answer.frame then
        port[c].notice := false;
        undefine port[c].frame;
      endif;
      if SET_CANCELS_OLDER_CLEAR & clearQueue.valid & clearQueue.core = c
         & clearQueue.frame = entry[e].answer.frame then
        undefine clearQueue;
        clearQueue.valid := false;
      endif;
    endif;

    if !(exists d : Core do entry[e].waiter[d] end) then
      freeEntry(e);
    endif;
  end;

end;

-- RESIDENCE BITS

ruleset c : Core; f : Frame do

  rule "residence set"
    setPending[c][f]
  ==>
  begin
    frame[f].resident[c] := true;
    setPending[c][f] := false;
  end;

end;

rule "residence clear"
  clearQueue.valid
==>
begin
  frame[clearQueue.frame].resident[clearQueue.core] := false;
  undefine clearQueue;
  clearQueue.valid := false;
end;

-- EVICTOR

procedure startEviction(f : Frame; isCommand : boolean);
begin
  evictor.state := EV_LOCKED;
  evictor.frame := f;
  evictor.pte := frame[f].pte;
  evictor.vpn := frame[f].vpn;
  evictor.page := frame[f].page;
  evictor.command := isCommand;
  for c : Core do
    evictor.waiting[c] := false;
  end;
  markStale(frame[f].vpn);
end;

ruleset f : Frame do

  rule "evictor locks a frame"
    evictor.state = EV_IDLE & frame[f].state = VALID & !pteLocked(frame[f].pte)
  ==>
  begin
    startEviction(f, false);
  end;

end;

rule "evictor sets PU"
  evictor.state = EV_LOCKED
==>
begin
  cachedWord(pte[evictor.pte], evictor.frame, true);
  evictor.state := EV_PU;
end;

rule "evictor reads residence bits"
  evictor.state = EV_PU & !answering(evictor.frame)
  & !(WAIT_FOR_PAGE_ENTRIES & exists e : Entry do entry[e].state != FREE & entry[e].vpn = evictor.vpn end)
==>
var m : Message;
begin
  undefine m;
  m.kind := SHOOTDOWN;
  m.frame := evictor.frame;
  evictor.state := EV_WRITEBACK;
  for c : Core do
    if frame[evictor.frame].resident[c] then
      push(c, m);
      evictor.waiting[c] := true;
      evictor.state := EV_SHOOT;
    endif;
  end;
end;

ruleset c : Core do

  rule "block takes an acknowledgment"
    ack[c]
  ==>
  begin
    assert evictor.state = EV_SHOOT & evictor.waiting[c] "acknowledgment without a shootdown";
    frame[evictor.frame].resident[c] := false;

    -- A notice for F that the core sent before its acknowledgment is void once F can be reused.
    if ACK_CANCELS_SENT_NOTICE then
      if port[c].valid & port[c].notice & port[c].frame = evictor.frame then
        port[c].notice := false;
        undefine port[c].frame;
      endif;
      if clearQueue.valid & clearQueue.core = c & clearQueue.frame = evictor.frame then
        undefine clearQueue;
        clearQueue.valid := false;
      endif;
    endif;

    evictor.waiting[c] := false;
    ack[c] := false;
    if !(exists d : Core do evictor.waiting[d] end) then
      evictor.state := EV_WRITEBACK;
    endif;
  end;

end;

-- One write to a page is in the stop at a time, so a second writeback waits for it.
rule "evictor writes back and completes"
  evictor.state = EV_WRITEBACK & !memory[evictor.page].pending
==>
begin
  memory[evictor.page].pending := true;
  memory[evictor.page].pendingCurrent := frame[evictor.frame].current;
  if updates(cache[evictor.vpn], pte[evictor.pte]) then
    if EVICTION_INVALIDATES then
      undefine cache[evictor.vpn];
      cache[evictor.vpn].valid := false;
    else
      physicalWord(cache[evictor.vpn].word, evictor.page, false, evictor.command);
    endif;
  endif;
  physicalWord(pte[evictor.pte], evictor.page, false, evictor.command);

  for c : Core do
    assert !frame[evictor.frame].resident[c] & !setPending[c][evictor.frame] "frame freed with a residence bit";
  end;
  undefine frame[evictor.frame];
  frame[evictor.frame].state := EMPTY;
  for c : Core do
    frame[evictor.frame].resident[c] := false;
  end;

  if evictor.command then
    command.state := CMD_HELD;
  endif;
  undefine evictor;
  evictor.state := EV_IDLE;
end;

-- MEMORY STOP

ruleset p : Page do

  rule "page write lands"
    memory[p].pending
  ==>
  begin
    memory[p].current := memory[p].pendingCurrent;
    memory[p].pending := false;
    memory[p].pendingCurrent := false;
  end;

end;

-- SOFTWARE

ruleset a : Pte; p : Page do

  -- Software reads the PTE and writes it in one step, which favours the rules that let it write directly.
  rule "software changes a PTE directly"
    PTE_CHANGES & !drain & software.state = SW_IDLE & command.state = CMD_IDLE & changeable(a)
    & !pageInUse(p) & !pte[a].pu & !(CHANGE_CACHED_ONLY & pte[a].kind = PHYSICAL)
    & (EVICT_PAGE_COMMAND = 0 | (EVICT_PAGE_COMMAND = 1 & pte[a].kind = PHYSICAL))
  ==>
  begin
    softwareRemap(a, p);
    software.state := SW_WRITTEN;
    software.pte := a;
  end;

  rule "software writes the PTE after evict-page"
    software.state = SW_COMMAND & (command.state = CMD_HELD | command.state = CMD_NO_PAGE)
    & software.pte = a & !pageInUse(p)
  ==>
  begin
    if leaf(table, vpnOf(a)) = a then
      for c : Core do
        assert !tlb[c][vpnOf(a)].valid "translation left after evict-page";
      end;
    endif;
    if command.state = CMD_NO_PAGE then
      undefine command;
      command.state := CMD_IDLE;
    endif;
    softwareRemap(a, p);
    software.state := SW_WRITTEN;
  end;

end;

ruleset a : Pte do

  rule "software issues evict-page"
    PTE_CHANGES & !drain & software.state = SW_IDLE & command.state = CMD_IDLE & changeable(a)
    & (EVICT_PAGE_COMMAND = 2 | (EVICT_PAGE_COMMAND = 1 & pte[a].kind = CACHED))
  ==>
  begin
    software.state := SW_COMMAND;
    software.pte := a;
    command.state := CMD_WAIT;
    command.pte := a;
  end;

  rule "software reads the frame for evict-page"
    EVICT_PAGE_COMMAND = 3 & PTE_CHANGES & !drain & software.state = SW_IDLE & command.state = CMD_IDLE
    & changeable(a) & pte[a].kind = CACHED & !pte[a].pu
  ==>
  begin
    software.state := SW_READ;
    software.pte := a;
    software.frame := pte[a].frame;
  end;

end;

-- The command that names a frame evicts whatever page the frame holds when the command arrives.
rule "software issues evict-page for the frame"
  software.state = SW_READ
==>
begin
  software.state := SW_COMMAND;
  command.state := CMD_WAIT;
  command.frame := software.frame;
end;

rule "block starts evict-page for a frame"
  EVICT_PAGE_COMMAND = 3 & command.state = CMD_WAIT & evictor.state = EV_IDLE
  & !(frame[command.frame].state = VALID & pteLocked(frame[command.frame].pte))
==>
begin
  if frame[command.frame].state = VALID then
    command.pte := frame[command.frame].pte;
    startEviction(command.frame, true);
    command.state := CMD_EVICTING;
  else
    command.state := CMD_NO_PAGE;
  endif;
  undefine command.frame;
end;

rule "block starts evict-page"
  EVICT_PAGE_COMMAND != 3 & command.state = CMD_WAIT & evictor.state = EV_IDLE & !pteLocked(command.pte)
==>
begin
  if pte[command.pte].kind = CACHED then
    assert frame[pte[command.pte].frame].state = VALID & frame[pte[command.pte].frame].pte = command.pte
      "cached PTE without its frame";
    startEviction(pte[command.pte].frame, true);
    command.state := CMD_EVICTING;
  else
    markStale(vpnOf(command.pte));
    pte[command.pte].pu := true;
    command.state := CMD_HELD;
  endif;
end;

-- The invalidate completes only after the marking, and it releases an evict-page lock on the PTE.
rule "software invalidates"
  software.state = SW_WRITTEN
==>
begin
  undefine cache[vpnOf(software.pte)];
  cache[vpnOf(software.pte)].valid := false;
  markStale(vpnOf(software.pte));
  if command.state = CMD_HELD & command.pte = software.pte then
    undefine command;
    command.state := CMD_IDLE;
  endif;
  undefine software;
  software.state := SW_IDLE;
end;

-- The slot is reused once: the process of table 0 leaves it and the process of table 1 enters.
rule "software writes the context root"
  ROOT_WRITES & !drain & table = 0 & software.state = SW_IDLE & command.state = CMD_IDLE
==>
begin
  table := 1;
  for v : Vpn do
    if ROOT_WRITE_INVALIDATES then
      undefine cache[v];
      cache[v].valid := false;
    endif;
    markStale(v);
  end;
  for c : Core do
    for v : Vpn do
      if tlb[c][v].valid then
        dropTranslation(c, v);
      endif;
      if miss[c][v] = LIVE then
        miss[c][v] := DISCARD;
      endif;
    end;
  end;
end;

-- SECOND BLOCK

rule "second block walks the shared PTE"
  FOREIGN_BLOCK
==>
begin
  assert pte[1].kind != CACHED "second block read a frame number of this block";
end;

-- OWNERSHIP

invariant "translation names the page's own frame"
  forall c : Core do forall v : Vpn do
    tlb[c][v].valid & tlb[c][v].answer.cached
    ->
    frame[tlb[c][v].answer.frame].state = VALID
    & frame[tlb[c][v].answer.frame].pte = leaf(table, v)
    & frame[tlb[c][v].answer.frame].page = owner[leaf(table, v)]
  end end;

invariant "translation is covered by a residence bit"
  forall c : Core do forall v : Vpn do
    tlb[c][v].valid & tlb[c][v].answer.cached
    ->
    frame[tlb[c][v].answer.frame].resident[c] | setPending[c][tlb[c][v].answer.frame]
  end end;

invariant "physical translation names the page"
  forall c : Core do forall v : Vpn do
    tlb[c][v].valid & !tlb[c][v].answer.cached
    ->
    tlb[c][v].answer.page = owner[leaf(table, v)]
  end end;

invariant "one frame for a page"
  forall f : Frame do forall g : Frame do
    f != g & frame[f].state != EMPTY & frame[g].state != EMPTY
    ->
    frame[f].page != frame[g].page
  end end;

-- DATA

invariant "core reads the latest data"
  forall c : Core do forall v : Vpn do
    tlb[c][v].valid
    ->
    (tlb[c][v].answer.cached & frame[tlb[c][v].answer.frame].current)
    | (!tlb[c][v].answer.cached & memory[tlb[c][v].answer.page].current)
  end end;

-- ORDER

function changing(a : Pte) : boolean;
begin
  return software.state = SW_WRITTEN & software.pte = a;
end;

invariant "PTE in memory holds the software mapping"
  forall a : Pte do
    !pteLocked(a) & !changing(a)
    ->
    !pte[a].pu
    & ((pte[a].kind = PHYSICAL & pte[a].page = owner[a])
       | (pte[a].kind = CACHED & frame[pte[a].frame].state = VALID
          & frame[pte[a].frame].pte = a & frame[pte[a].frame].page = owner[a]))
  end;

invariant "PTE cache matches memory"
  CHECK_CACHE_MATCHES_MEMORY
  ->
  forall v : Vpn do
    cache[v].valid & !pteLocked(leaf(table, v)) & !changing(leaf(table, v))
    ->
    sameWord(cache[v].word, pte[leaf(table, v)])
  end;

-- DEADLOCK

-- Once the cores and software start nothing new, every state must drain. A stuck state is a deadlock.
function quiescent() : boolean;
begin
  return (forall e : Entry do entry[e].state = FREE end)
       & evictor.state = EV_IDLE & command.state = CMD_IDLE & software.state = SW_IDLE
       & !clearQueue.valid
       & (forall c : Core do
            !port[c].valid & channel[c].count = 0 & !ack[c]
            & (forall f : Frame do !setPending[c][f] end)
          end);
end;

rule "traffic stops"
  !drain
==>
begin
  drain := true;
end;

rule "block is drained"
  drain & quiescent()
==>
begin
end;
