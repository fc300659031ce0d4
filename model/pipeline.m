const
  CORES : 2;
  ENTRIES : 2;
  FRAMES : 2;
  KEYS : 3;                          -- slot 0 page 0, slot 1 page 0, slot 0 page 1, all in one set
  PTES : 4;                          -- one for each key, and page 0 of the process that reuses slot 0

  -- SCOPE
  CORE_DROPS : true;                 -- cores drop translations and send eviction notices
  ROOT_WRITES : true;                -- slot 0 is reused once
  SPLIT_WALKS : true;                -- a leaf read and its response come in different cycles
  OTHER_FILLS : true;                -- walks of pages outside the model fill this set
  CHECK_DRAIN : true;                -- the drain check, too slow for the largest scope
  CHECK_CACHE_MATCHES_MEMORY : true; -- false lets a run go on to the failure that a stale way causes

  -- RULES
  -- The values below are the adopted rules. Each counterexample run of model/run_models.py changes one of them
  -- and expects the failure that it names.
  WAIT_FOR_ANSWERS : true;           -- the evictor reads residence bits only when no answer names F
  MARK_STALE : true;                 -- locks and root writes mark walks, entries and queued fills stale
  FILL_READS_SET : true;             -- a fill reads the set and writes both ways in the next cycle
  ALLOCATION_FILLS : true;           -- an allocation fills its final PTE, its walk fills nothing
  STALE_ALLOCATION_FILLS : false;    -- an allocation fills even when its entry was marked stale
  EVICTION_INVALIDATES : true;       -- an eviction invalidates the ways it matches instead of writing them
  UPDATE_MATCHES_CONTENT : true;     -- an update matches only ways that hold the PTE it replaces
  ROOT_WRITE_SWEEPS : true;          -- a root write removes the slot's ways before it completes
  SET_CANCELS_OLDER_CLEAR : true;    -- a residence set cancels older clears of its core and frame
  WAIT_FOR_PAGE_ENTRIES : false;     -- the evictor also waits for every entry of the page

type
  Core : 0..CORES-1;
  Entry : 0..ENTRIES-1;
  Frame : 0..FRAMES-1;
  Key : 0..KEYS-1;
  Pte : 0..PTES-1;
  Way : 0..1;
  Generation : 0..1;

  Word : record
    cached : boolean;                -- VC
    frame : Frame;                   -- VC set
    page : Pte;                      -- VC clear, each PTE has its own page
    pu : boolean;
  end;

  Tag : record
    valid : boolean;
    key : 0..KEYS;                   -- KEYS for a page outside the model
  end;

  TagWord : array [Way] of Tag;

  Translation : record
    valid : boolean;
    frame : Frame;
  end;

  MissState : enum { IDLE, LIVE, DISCARD };

  Response : record
    valid : boolean;
    key : Key;
    frame : Frame;
  end;

  EntryState : enum { FREE, ISSUE, PIPE, WALK, WALK_READ, REPLAY, ALLOC_LOCK, ALLOC_FILL, ALLOC_UPDATE, DONE };

  MissEntry : record
    state : EntryState;
    key : Key;
    waiter : array [Core] of boolean;
    stale : boolean;
    pte : Pte;
    word : Word;
    frame : Frame;
    update : boolean;                -- PTE-cache update waiting for the tag SRAM
    copy : TagWord;                  -- tag word its lookup read (one-cycle fill only)
  end;

  Stage : record
    valid : boolean;
    entry : Entry;
  end;

  Stage5 : record
    valid : boolean;
    entry : Entry;
    hit : boolean;
    word : Word;
    tags : TagWord;
  end;

  Fill : record
    valid : boolean;
    key : Key;
    word : Word;
    copy : TagWord;
  end;

  JobKind : enum { NO_JOB, FILL_JOB, OTHER_FILL_JOB, ALLOC_UPDATE_JOB, EVICT_UPDATE_JOB, SWEEP_JOB };
  Phase : enum { SEQ_IDLE, SEQ_READ, SEQ_WRITE };

  Sequencer : record
    phase : Phase;
    job : JobKind;
    index : Entry;                   -- fill slot or allocating entry
  end;

  FrameState : enum { EMPTY, FILLING, VALID };

  ReverseMap : record
    state : FrameState;
    pte : Pte;
    key : Key;
  end;

  BitSet : record
    valid : boolean;
    frame : Frame;
  end;

  BitClear : record
    valid : boolean;
    core : Core;
    frame : Frame;
  end;

  EvictState : enum { EV_IDLE, EV_LOCK, EV_WAIT, EV_SHOOT, EV_WRITEBACK, EV_UPDATE };

  Evictor : record
    state : EvictState;
    frame : Frame;
    pte : Pte;
    key : Key;
    waiting : array [Core] of boolean;
  end;

  State : record
    -- cores
    tlb : array [Core] of array [Key] of Translation;
    miss : array [Core] of array [Key] of MissState;
    notice : array [Core] of array [Frame] of boolean;
    response : array [Core] of Response;

    -- miss table and hit path
    entry : array [Entry] of MissEntry;
    s3 : Stage;
    s4 : Stage;
    s5 : Stage5;

    -- PTE cache, one set
    tag : TagWord;
    data : array [Way] of Word;
    lru : Way;
    sequencer : Sequencer;
    fill : array [Entry] of Fill;
    otherFill : boolean;             -- a fill of a page outside the model waits for the tag SRAM
    sweep : boolean;

    -- reverse map and residence bits
    rmap : array [Frame] of ReverseMap;
    resident : array [Frame] of array [Core] of boolean;
    set1 : array [Core] of BitSet;
    set2 : array [Core] of BitSet;
    clearQueue : BitClear;
    clear1 : BitClear;
    clear2 : BitClear;

    evictor : Evictor;

    -- page tables
    memory : array [Pte] of Word;
    generation : Generation;
  end;

var
  s : State;

-- KEYS AND PTES

function slotOf(k : Key) : 0..1;
begin
  if k = 1 then return 1; else return 0; endif;
end;

function vpnOf(k : Key) : 0..1;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function pteOf(k : Key; g : Generation) : Pte;
begin
  if k = 0 & g = 1 then return 3; else return k; endif;
end;

function sameWord(x : Word; y : Word) : boolean;
begin
  if x.cached != y.cached | x.pu != y.pu then
    return false;
  elsif x.cached then
    return x.frame = y.frame;
  else
    return x.page = y.page;
  endif;
end;

procedure physical(var w : Word; p : Pte; pu : boolean);
begin
  undefine w;
  w.cached := false;
  w.page := p;
  w.pu := pu;
end;

procedure cachedIn(var w : Word; f : Frame; pu : boolean);
begin
  undefine w;
  w.cached := true;
  w.frame := f;
  w.pu := pu;
end;

-- LOCKS

function pteLocked(x : State; a : Pte) : boolean;
begin
  return (exists e : Entry do
            (x.entry[e].state = ALLOC_LOCK | x.entry[e].state = ALLOC_FILL | x.entry[e].state = ALLOC_UPDATE)
            & x.entry[e].pte = a
          end)
       | (x.evictor.state != EV_IDLE & x.evictor.pte = a);
end;

function frameLocked(x : State; f : Frame) : boolean;
begin
  return (x.evictor.state != EV_IDLE & x.evictor.frame = f) | x.rmap[f].state = FILLING;
end;

-- An answer naming F is in stage 5, in a done entry or in the residence-set pipeline.
function answering(x : State; f : Frame) : boolean;
begin
  return (x.s5.valid & x.s5.hit & x.s5.word.cached & x.s5.word.frame = f)
       | (exists e : Entry do
            x.entry[e].state = DONE & x.entry[e].frame = f
            & (exists c : Core do x.entry[e].waiter[c] end)
          end)
       | (exists c : Core do
            (x.set1[c].valid & x.set1[c].frame = f) | (x.set2[c].valid & x.set2[c].frame = f)
          end);
end;

-- Core d holds frame f, or an answer naming f is on its way to it.
function holds(x : State; f : Frame; d : Core) : boolean;
begin
  return (exists k : Key do x.tlb[d][k].valid & x.tlb[d][k].frame = f end)
       | (x.response[d].valid & x.response[d].frame = f)
       | (x.set1[d].valid & x.set1[d].frame = f)
       | (x.set2[d].valid & x.set2[d].frame = f)
       | (exists e : Entry do x.entry[e].state = DONE & x.entry[e].frame = f & x.entry[e].waiter[d] end)
       | (x.s5.valid & x.s5.hit & x.s5.word.cached & x.s5.word.frame = f & x.entry[x.s5.entry].waiter[d]);
end;

-- PTE CACHE

function lookupWay(tags : TagWord; k : Key) : 0..2;
begin
  for w : Way do
    if tags[w].valid & tags[w].key = k then
      return w;
    endif;
  end;
  return 2;
end;

function victim(tags : TagWord; lru : Way; k : 0..KEYS) : Way;
begin
  for w : Way do
    if tags[w].valid & tags[w].key = k & k != KEYS then
      return w;
    endif;
  end;
  for w : Way do
    if !tags[w].valid then
      return w;
    endif;
  end;
  return lru;
end;

-- Without UPDATE_MATCHES_CONTENT an update takes the way whose tag matches the key. With it, an update ignores
-- the slot and takes the ways of the page that hold the mapping it replaces (the same frame, or the same page).
function updates(tag : Tag; data : Word; k : Key; old : Word) : boolean;
begin
  if !tag.valid | tag.key = KEYS then
    return false;
  elsif !UPDATE_MATCHES_CONTENT then
    return tag.key = k;
  elsif vpnOf(tag.key) != vpnOf(k) | data.cached != old.cached then
    return false;
  elsif old.cached then
    return data.frame = old.frame;
  else
    return data.page = old.page;
  endif;
end;

procedure markStale(var x : State; k : Key);
begin
  if MARK_STALE then
    for e : Entry do
      if x.entry[e].state != FREE & x.entry[e].key = k then
        x.entry[e].stale := true;
      endif;
    end;
    for i : Entry do
      if x.fill[i].valid & x.fill[i].key = k then
        undefine x.fill[i];
        x.fill[i].valid := false;
      endif;
    end;
  endif;
end;

procedure queueFill(var x : State; e : Entry; k : Key; w : Word; copy : TagWord);
begin
  for i : Entry do
    if !x.fill[i].valid & !(x.sequencer.job = FILL_JOB & x.sequencer.index = i) then
      x.fill[i].valid := true;
      x.fill[i].key := k;
      x.fill[i].word := w;
      if !FILL_READS_SET then
        x.fill[i].copy := copy;
      endif;
      return;
    endif;
  end;
end;

procedure freeEntry(var x : State; e : Entry);
begin
  undefine x.entry[e];
  x.entry[e].state := FREE;
  x.entry[e].stale := false;
  x.entry[e].update := false;
  for c : Core do
    x.entry[e].waiter[c] := false;
  end;
end;

procedure dropTranslation(var x : State; c : Core; k : Key);
begin
  x.notice[c][x.tlb[c][k].frame] := true;
  undefine x.tlb[c][k];
  x.tlb[c][k].valid := false;
end;

-- A miss carries one pending notice, and the core drops the others.
function noticeFrame(x : State; c : Core) : 0..FRAMES;
begin
  for f : Frame do
    if x.notice[c][f] then
      return f;
    endif;
  end;
  return FRAMES;
end;

function freeFrame(x : State) : 0..FRAMES;
begin
  for f : Frame do
    if x.rmap[f].state = EMPTY then
      return f;
    endif;
  end;
  return FRAMES;
end;

function mergeable(x : State; e : Entry; k : Key) : boolean;
begin
  return x.entry[e].state != FREE & x.entry[e].key = k & !x.entry[e].stale
       & !(x.entry[e].state = DONE & frameLocked(x, x.entry[e].frame));
end;

-- INPUTS OF A CYCLE
-- arrival: 0 none, else the miss of core (arrival - 1) / KEYS on key (arrival - 1) % KEYS at stage 2
-- other: 0 none, then a leaf read or a walk response of an entry, then one slower event, numbered below

const
  ARRIVALS : CORES * KEYS;
  TABLE_EVENTS : 2 * ENTRIES;             -- leaf read of entry t - 1, or response of entry t - 1 - ENTRIES
  EV_START : 1;                           -- evictor takes frame event - EV_START
  EV_ACK : EV_START + FRAMES;             -- core event - EV_ACK acknowledges
  EV_FILLED : EV_ACK + CORES;             -- allocation of entry event - EV_FILLED has its page
  EV_WRITTEN : EV_FILLED + ENTRIES;       -- the evictor's writeback is done
  EV_DROP : EV_WRITTEN + 1;               -- core and key (event - EV_DROP) drop a translation
  EV_ROOT : EV_DROP + CORES * KEYS;       -- software reuses slot 0
  EV_BANK : EV_ROOT + 1;                  -- other reverse-map traffic takes the bank of frame event - EV_BANK
  EV_OTHER : EV_BANK + FRAMES;            -- a walk of a page outside the model fills this set
  EVENTS : EV_OTHER + 1;

type
  Arrival : 0..ARRIVALS;
  TableEvent : 0..TABLE_EVENTS;
  Event : 0..EVENTS-1;
  Other : 0..TABLE_EVENTS + EVENTS - 1;

function arrivalValid(x : State; a : Arrival) : boolean;
var c : Core; k : Key;
begin
  if a = 0 then
    return true;
  endif;
  c := (a - 1) / KEYS;
  k := (a - 1) % KEYS;
  return !x.tlb[c][k].valid & x.miss[c][k] = IDLE & !(x.sweep & slotOf(k) = 0)
       & ((exists e : Entry do mergeable(x, e, k) end) | (exists e : Entry do x.entry[e].state = FREE end));
end;

function tableValid(x : State; t : TableEvent) : boolean;
begin
  if t = 0 then
    return true;
  elsif t <= ENTRIES then
    return SPLIT_WALKS & x.entry[t - 1].state = WALK;
  elsif SPLIT_WALKS then
    return x.entry[t - 1 - ENTRIES].state = WALK_READ;
  else
    return x.entry[t - 1 - ENTRIES].state = WALK;
  endif;
end;

function eventValid(x : State; v : Event) : boolean;
begin
  if v = 0 then
    return true;
  elsif v < EV_ACK then
    return x.evictor.state = EV_IDLE & x.rmap[v - EV_START].state = VALID
         & !pteLocked(x, x.rmap[v - EV_START].pte);
  elsif v < EV_FILLED then
    return x.evictor.state = EV_SHOOT & x.evictor.waiting[v - EV_ACK];
  elsif v < EV_WRITTEN then
    return x.entry[v - EV_FILLED].state = ALLOC_FILL;
  elsif v = EV_WRITTEN then
    return x.evictor.state = EV_WRITEBACK;
  elsif v < EV_ROOT then
    return CORE_DROPS & x.tlb[(v - EV_DROP) / KEYS][(v - EV_DROP) % KEYS].valid;
  elsif v = EV_ROOT then
    return ROOT_WRITES & x.generation = 0;
  elsif v < EV_OTHER then
    return x.clearQueue.valid & x.clearQueue.frame = v - EV_BANK;
  else
    return OTHER_FILLS & !x.otherFill;
  endif;
end;

-- ONE CYCLE

procedure cycle(a : Arrival; t : TableEvent; v : Event);
var o : State;
    e : Entry;
    c : Core;
    k : Key;
    f : Frame;
    w : 0..2;
    n : 0..FRAMES;
    started : boolean;
    busy : boolean;
    old : Word;
begin
  o := s;

  -- CORES TAKE LAST CYCLE'S RESPONSES
  for d : Core do
    if o.response[d].valid then
      alias r : o.response[d] do
        assert o.miss[d][r.key] != IDLE "response without a miss";
        if o.miss[d][r.key] = LIVE then
          assert !o.tlb[d][r.key].valid "response for a held translation";
          s.tlb[d][r.key].valid := true;
          s.tlb[d][r.key].frame := r.frame;
        endif;
        s.miss[d][r.key] := IDLE;
      end;
      undefine s.response[d];
      s.response[d].valid := false;
    endif;
  end;

  -- RESIDENCE BITS
  for d : Core do
    if o.set2[d].valid then
      assert !((o.evictor.state = EV_SHOOT | o.evictor.state = EV_WRITEBACK | o.evictor.state = EV_UPDATE)
               & o.evictor.frame = o.set2[d].frame)
        "answer naming a frame whose residence bits were read";
      s.resident[o.set2[d].frame][d] := true;
    endif;
    s.set2[d] := o.set1[d];
    undefine s.set1[d];
    s.set1[d].valid := false;
  end;
  if o.clear2.valid then
    s.resident[o.clear2.frame][o.clear2.core] := false;
  endif;
  s.clear2 := o.clear1;
  undefine s.clear1;
  s.clear1.valid := false;

  -- STAGE 6: RESPONSE SELECTION
  for d : Core do
    started := false;
    for i : Entry do
      if !started & o.entry[i].state = DONE & o.entry[i].waiter[d] then
        started := true;
        f := o.entry[i].frame;
        assert !((o.evictor.state = EV_SHOOT | o.evictor.state = EV_WRITEBACK | o.evictor.state = EV_UPDATE)
                 & o.evictor.frame = f)
          "answer naming a frame whose residence bits were read";
        s.response[d].valid := true;
        s.response[d].key := o.entry[i].key;
        s.response[d].frame := f;
        s.entry[i].waiter[d] := false;
        s.set1[d].valid := true;
        s.set1[d].frame := f;
        if SET_CANCELS_OLDER_CLEAR then
          if o.clearQueue.valid & o.clearQueue.core = d & o.clearQueue.frame = f then
            undefine s.clearQueue;
            s.clearQueue.valid := false;
          endif;
          if o.clear1.valid & o.clear1.core = d & o.clear1.frame = f then
            undefine s.clear2;
            s.clear2.valid := false;
          endif;
        endif;
      endif;
    end;
  end;

  -- STAGE 5: FLAG DECODE AND LOCK CHECK
  if o.s5.valid then
    e := o.s5.entry;
    if o.entry[e].stale then
      s.entry[e].stale := false;
      s.entry[e].state := ISSUE;
    elsif o.s5.hit & o.s5.word.cached & !o.s5.word.pu then
      if frameLocked(o, o.s5.word.frame) then
        s.entry[e].state := ISSUE;
      else
        s.entry[e].state := DONE;
        s.entry[e].frame := o.s5.word.frame;
      endif;
    else
      s.entry[e].state := WALK;
      s.entry[e].pte := pteOf(o.entry[e].key, o.generation);
      if !FILL_READS_SET then
        s.entry[e].copy := o.s5.tags;
      endif;
    endif;
  endif;

  -- STAGE 4: TAG COMPARE AND WAY SELECT
  undefine s.s5;
  s.s5.valid := false;
  if o.s4.valid then
    s.s5.valid := true;
    s.s5.entry := o.s4.entry;
    w := lookupWay(o.tag, o.entry[o.s4.entry].key);
    s.s5.hit := w != 2;
    if w != 2 then
      s.s5.word := o.data[w];
    endif;
    if !FILL_READS_SET then
      s.s5.tags := o.tag;
    endif;
  endif;

  -- STAGE 3: INDEX
  s.s4 := o.s3;

  -- TAG SRAM WRITE OF THE RUNNING JOB
  if o.sequencer.phase = SEQ_WRITE then
    switch o.sequencer.job
    case FILL_JOB:
      alias job : o.fill[o.sequencer.index] do
        if job.valid then
          if FILL_READS_SET then
            w := victim(o.tag, o.lru, job.key);
            s.tag[w].valid := true;
            s.tag[w].key := job.key;
          else
            w := victim(job.copy, o.lru, job.key);
            s.tag := job.copy;
            s.tag[w].valid := true;
            s.tag[w].key := job.key;
          endif;
          s.data[w] := job.word;
          s.lru := 1 - w;
        endif;
      end;
      undefine s.fill[o.sequencer.index];
      s.fill[o.sequencer.index].valid := false;
    case OTHER_FILL_JOB:
      w := victim(o.tag, o.lru, KEYS);
      s.tag[w].valid := true;
      s.tag[w].key := KEYS;
      undefine s.data[w];
      s.lru := 1 - w;
      s.otherFill := false;
    case ALLOC_UPDATE_JOB:
      e := o.sequencer.index;
      if !ALLOCATION_FILLS then
        for x : Way do
          if updates(o.tag[x], o.data[x], o.entry[e].key, o.entry[e].word) then
            cachedIn(s.data[x], o.entry[e].frame, false);
          endif;
        end;
      elsif o.entry[e].stale & !STALE_ALLOCATION_FILLS then
      elsif FILL_READS_SET then
        w := victim(o.tag, o.lru, o.entry[e].key);
        s.tag[w].valid := true;
        s.tag[w].key := o.entry[e].key;
        cachedIn(s.data[w], o.entry[e].frame, false);
        s.lru := 1 - w;
      else
        w := victim(o.entry[e].copy, o.lru, o.entry[e].key);
        s.tag := o.entry[e].copy;
        s.tag[w].valid := true;
        s.tag[w].key := o.entry[e].key;
        cachedIn(s.data[w], o.entry[e].frame, false);
        s.lru := 1 - w;
      endif;
      undefine s.entry[e].copy;
      if o.entry[e].stale then
        s.entry[e].stale := false;
        s.entry[e].state := ISSUE;
      else
        s.entry[e].state := DONE;
      endif;
      undefine s.entry[e].word;
      undefine s.entry[e].pte;
      s.entry[e].update := false;
    case EVICT_UPDATE_JOB:
      cachedIn(old, o.evictor.frame, false);
      for x : Way do
        if updates(o.tag[x], o.data[x], o.evictor.key, old) then
          if EVICTION_INVALIDATES then
            undefine s.tag[x];
            s.tag[x].valid := false;
          else
            physical(s.data[x], o.evictor.pte, false);
          endif;
        endif;
      end;
    case SWEEP_JOB:
      for x : Way do
        if o.tag[x].valid & o.tag[x].key != KEYS & slotOf(o.tag[x].key) = 0 then
          undefine s.tag[x];
          s.tag[x].valid := false;
        endif;
      end;
      s.sweep := false;
    endswitch;
  endif;

  -- The evictor releases its lock only once its PTE-cache update is written.
  if o.evictor.state = EV_UPDATE & o.sequencer.phase = SEQ_WRITE & o.sequencer.job = EVICT_UPDATE_JOB then
    undefine s.rmap[o.evictor.frame];
    s.rmap[o.evictor.frame].state := EMPTY;
    undefine s.evictor;
    s.evictor.state := EV_IDLE;
    for d : Core do
      assert !o.resident[o.evictor.frame][d] "frame freed with a residence bit";
      s.evictor.waiting[d] := false;
    end;
  endif;

  -- TAG SRAM PORT FOR THE NEXT CYCLE
  -- Jobs come before lookups. A fill or update holds lookups for its read and its write.
  started := false;
  if o.sequencer.phase = SEQ_READ then
    s.sequencer.phase := SEQ_WRITE;
    started := true;
  else
    undefine s.sequencer;
    s.sequencer.phase := SEQ_IDLE;
    s.sequencer.job := NO_JOB;
    if o.sequencer.phase = SEQ_IDLE then
      if o.sweep then
        s.sequencer.job := SWEEP_JOB;
      elsif o.evictor.state = EV_UPDATE then
        s.sequencer.job := EVICT_UPDATE_JOB;
      else
        for i : Entry do
          if s.sequencer.job = NO_JOB & o.entry[i].state = ALLOC_UPDATE & o.entry[i].update then
            s.sequencer.job := ALLOC_UPDATE_JOB;
            s.sequencer.index := i;
          endif;
        end;
        for i : Entry do
          if s.sequencer.job = NO_JOB & o.fill[i].valid then
            s.sequencer.job := FILL_JOB;
            s.sequencer.index := i;
          endif;
        end;
        if s.sequencer.job = NO_JOB & o.otherFill then
          s.sequencer.job := OTHER_FILL_JOB;
        endif;
      endif;
      if s.sequencer.job != NO_JOB then
        started := true;
        if (s.sequencer.job = FILL_JOB | s.sequencer.job = ALLOC_UPDATE_JOB) & !FILL_READS_SET then
          s.sequencer.phase := SEQ_WRITE;
        else
          s.sequencer.phase := SEQ_READ;
        endif;
        if s.sequencer.job = ALLOC_UPDATE_JOB then
          s.entry[s.sequencer.index].update := false;
        endif;
      endif;
    endif;
  endif;

  undefine s.s3;
  s.s3.valid := false;
  if !started then
    busy := false;
    for i : Entry do
      if !busy & o.entry[i].state = ISSUE then
        busy := true;
        s.s3.valid := true;
        s.s3.entry := i;
        s.entry[i].state := PIPE;
      endif;
    end;
  endif;

  -- STAGE 2: COMPARE, MERGE OR ALLOCATE
  if a != 0 then
    c := (a - 1) / KEYS;
    k := (a - 1) % KEYS;
    s.miss[c][k] := LIVE;

    n := noticeFrame(o, c);
    for g : Frame do
      s.notice[c][g] := false;
    end;
    if n != FRAMES & SET_CANCELS_OLDER_CLEAR & s.set1[c].valid & s.set1[c].frame = n then
      n := FRAMES;
    endif;
    if n != FRAMES then
      if !o.clearQueue.valid then
        s.clearQueue.valid := true;
        s.clearQueue.core := c;
        s.clearQueue.frame := n;
      endif;
    endif;

    started := false;
    for i : Entry do
      if !started & mergeable(o, i, k) then
        started := true;
        s.entry[i].waiter[c] := true;
      endif;
    end;
    for i : Entry do
      if !started & o.entry[i].state = FREE then
        started := true;
        s.entry[i].state := ISSUE;
        s.entry[i].key := k;
        s.entry[i].waiter[c] := true;
      endif;
    end;
    assert started "stage 2 with no entry";
  endif;

  for i : Entry do
    if s.entry[i].state = DONE & !(exists d : Core do s.entry[i].waiter[d] end) then
      freeEntry(s, i);
    endif;
  end;

  -- CLEAR QUEUE TO ITS TAG CHECK
  -- A clear takes a bank cycle that no set uses. Sets are never held.
  if o.clearQueue.valid & s.clearQueue.valid & o.clearQueue.core = s.clearQueue.core
     & o.clearQueue.frame = s.clearQueue.frame & v != EV_BANK + o.clearQueue.frame
     & !(exists d : Core do s.set1[d].valid & s.set1[d].frame = o.clearQueue.frame end) then
    s.clear1 := o.clearQueue;
    undefine s.clearQueue;
    s.clearQueue.valid := false;
  endif;

  -- PAGE TABLE PORT
  if t != 0 & t <= ENTRIES then
    e := t - 1;
    if pteLocked(o, o.entry[e].pte) then
      s.entry[e].stale := true;
    endif;
    s.entry[e].word := o.memory[o.entry[e].pte];
    s.entry[e].state := WALK_READ;
  elsif t > ENTRIES then
    e := t - 1 - ENTRIES;
    if !SPLIT_WALKS then
      o.entry[e].stale := o.entry[e].stale | pteLocked(o, o.entry[e].pte);
      o.entry[e].word := o.memory[o.entry[e].pte];
      s.entry[e].word := o.entry[e].word;
    endif;
    alias x : o.entry[e] do
      n := freeFrame(o);
      if x.stale | x.word.pu | pteLocked(o, x.pte) then
        s.entry[e].stale := false;
        undefine s.entry[e].word;
        if pteLocked(o, x.pte) then
          s.entry[e].state := REPLAY;
        else
          s.entry[e].state := ISSUE;
          undefine s.entry[e].pte;
        endif;
      elsif x.word.cached then
        queueFill(s, e, x.key, x.word, x.copy);
        s.entry[e].state := DONE;
        s.entry[e].frame := x.word.frame;
        undefine s.entry[e].word;
        undefine s.entry[e].pte;
      elsif n = FRAMES then
        s.entry[e].state := ISSUE;
        undefine s.entry[e].word;
        undefine s.entry[e].pte;
      else
        if !ALLOCATION_FILLS then
          queueFill(s, e, x.key, x.word, x.copy);
        endif;
        s.entry[e].state := ALLOC_LOCK;
        s.entry[e].frame := n;
        s.rmap[n].state := FILLING;
        s.rmap[n].pte := x.pte;
        s.rmap[n].key := x.key;
        for i : Entry do
          if i != e & s.entry[i].state != FREE & s.entry[i].key = x.key & MARK_STALE then
            s.entry[i].stale := true;
          endif;
        end;
      endif;
    end;
    if s.entry[e].state != ALLOC_LOCK then
      undefine s.entry[e].copy;
    endif;
  endif;

  -- ALLOCATIONS
  for i : Entry do
    if o.entry[i].state = ALLOC_LOCK then
      physical(s.memory[o.entry[i].pte], o.entry[i].word.page, true);
      s.entry[i].state := ALLOC_FILL;
    endif;
    if o.entry[i].state = REPLAY & !pteLocked(o, o.entry[i].pte) then
      s.entry[i].state := ISSUE;
      undefine s.entry[i].pte;
    endif;
  end;

  -- EVICTOR
  if o.evictor.state = EV_LOCK then
    cachedIn(s.memory[o.evictor.pte], o.evictor.frame, true);
    s.evictor.state := EV_WAIT;
  elsif o.evictor.state = EV_WAIT & (!WAIT_FOR_ANSWERS | !answering(o, o.evictor.frame))
        & !(WAIT_FOR_PAGE_ENTRIES
            & exists i : Entry do o.entry[i].state != FREE & o.entry[i].key = o.evictor.key end) then
    for d : Core do
      assert !holds(o, o.evictor.frame, d) | o.resident[o.evictor.frame][d]
        "residence bits read without a core that holds the frame";
    end;
    s.evictor.state := EV_WRITEBACK;
    for d : Core do
      s.evictor.waiting[d] := o.resident[o.evictor.frame][d];
      if o.resident[o.evictor.frame][d] then
        s.evictor.state := EV_SHOOT;
      endif;
    end;
  endif;

  -- SLOWER EVENTS
  if v = 0 then
  elsif v < EV_ACK then
    f := v - EV_START;
    s.evictor.state := EV_LOCK;
    s.evictor.frame := f;
    s.evictor.pte := o.rmap[f].pte;
    s.evictor.key := o.rmap[f].key;
    for d : Core do
      s.evictor.waiting[d] := false;
    end;
    markStale(s, o.rmap[f].key);
  elsif v < EV_FILLED then
    c := v - EV_ACK;
    f := o.evictor.frame;
    for j : Key do
      if s.tlb[c][j].valid & s.tlb[c][j].frame = f then
        undefine s.tlb[c][j];
        s.tlb[c][j].valid := false;
      endif;
    end;
    s.notice[c][f] := false;
    s.resident[f][c] := false;
    if s.clearQueue.valid & s.clearQueue.core = c & s.clearQueue.frame = f then
      undefine s.clearQueue;
      s.clearQueue.valid := false;
    endif;
    if s.clear1.valid & s.clear1.core = c & s.clear1.frame = f then
      undefine s.clear1;
      s.clear1.valid := false;
    endif;
    s.evictor.waiting[c] := false;
    if !(exists d : Core do s.evictor.waiting[d] end) then
      s.evictor.state := EV_WRITEBACK;
    endif;
  elsif v < EV_WRITTEN then
    e := v - EV_FILLED;
    cachedIn(s.memory[o.entry[e].pte], o.entry[e].frame, false);
    s.rmap[o.entry[e].frame].state := VALID;
    s.entry[e].state := ALLOC_UPDATE;
    s.entry[e].update := true;
  elsif v = EV_WRITTEN then
    physical(s.memory[o.evictor.pte], o.evictor.pte, false);
    s.evictor.state := EV_UPDATE;
  elsif v < EV_ROOT then
    dropTranslation(s, (v - EV_DROP) / KEYS, (v - EV_DROP) % KEYS);
  elsif v = EV_OTHER then
    s.otherFill := true;
  elsif v = EV_ROOT then
    s.generation := 1;
    s.sweep := ROOT_WRITE_SWEEPS;
    for j : Key do
      if slotOf(j) = 0 then
        markStale(s, j);
        for d : Core do
          if s.tlb[d][j].valid then
            dropTranslation(s, d, j);
          endif;
          if s.miss[d][j] = LIVE then
            s.miss[d][j] := DISCARD;
          endif;
        end;
      endif;
    end;
  endif;
end;

-- START

startstate
begin
  undefine s;
  for c : Core do
    for k : Key do
      s.tlb[c][k].valid := false;
      s.miss[c][k] := IDLE;
    end;
    for f : Frame do
      s.notice[c][f] := false;
    end;
    s.response[c].valid := false;
    s.set1[c].valid := false;
    s.set2[c].valid := false;
  end;
  for e : Entry do
    freeEntry(s, e);
    s.fill[e].valid := false;
  end;
  s.s3.valid := false;
  s.s4.valid := false;
  s.s5.valid := false;
  for w : Way do
    s.tag[w].valid := false;
  end;
  s.lru := 0;
  s.sequencer.phase := SEQ_IDLE;
  s.sequencer.job := NO_JOB;
  s.sweep := false;
  s.otherFill := false;
  for f : Frame do
    s.rmap[f].state := EMPTY;
    for c : Core do
      s.resident[f][c] := false;
    end;
  end;
  s.clearQueue.valid := false;
  s.clear1.valid := false;
  s.clear2.valid := false;
  s.evictor.state := EV_IDLE;
  for c : Core do
    s.evictor.waiting[c] := false;
  end;
  for p : Pte do
    physical(s.memory[p], p, false);
  end;
  s.generation := 0;
end;

-- CLOCK

-- A cycle takes at most one miss at stage 2 and one other input.
function tableOf(x : Other) : TableEvent;
begin
  if x <= TABLE_EVENTS then return x; else return 0; endif;
end;

function eventOf(x : Other) : Event;
begin
  if x <= TABLE_EVENTS then return 0; else return x - TABLE_EVENTS; endif;
end;

ruleset a : Arrival; x : Other do
  rule "cycle"
    tableValid(s, tableOf(x)) & eventValid(s, eventOf(x)) & arrivalValid(s, a)
  ==>
  begin
    cycle(a, tableOf(x), eventOf(x));
  end;
end;

-- OWNERSHIP

invariant "translation names the frame of its page"
  forall c : Core do forall k : Key do
    s.tlb[c][k].valid
    ->
    s.rmap[s.tlb[c][k].frame].state = VALID & s.rmap[s.tlb[c][k].frame].pte = pteOf(k, s.generation)
  end end;

invariant "translation is covered by a residence bit"
  forall c : Core do forall k : Key do
    s.tlb[c][k].valid
    ->
    s.resident[s.tlb[c][k].frame][c]
    | (s.set1[c].valid & s.set1[c].frame = s.tlb[c][k].frame)
    | (s.set2[c].valid & s.set2[c].frame = s.tlb[c][k].frame)
  end end;

-- PTE CACHE

invariant "one way for a key"
  s.tag[0].valid & s.tag[1].valid & s.tag[0].key != KEYS -> s.tag[0].key != s.tag[1].key;

invariant "PTE cache matches memory"
  CHECK_CACHE_MATCHES_MEMORY
  ->
  forall w : Way do
    s.tag[w].valid & s.tag[w].key != KEYS & !pteLocked(s, pteOf(s.tag[w].key, s.generation))
    & !(s.sweep & slotOf(s.tag[w].key) = 0)
    ->
    sameWord(s.data[w], s.memory[pteOf(s.tag[w].key, s.generation)])
  end;

-- DEADLOCK

-- With no new input the pipeline must be able to empty. The clock never stops, so this is a liveness check.
liveness "pipeline drains"
  !CHECK_DRAIN
  | ((forall e : Entry do s.entry[e].state = FREE end) & s.evictor.state = EV_IDLE
     & s.sequencer.phase = SEQ_IDLE & !s.sweep & !s.clearQueue.valid & !s.clear1.valid & !s.clear2.valid
     & (forall i : Entry do !s.fill[i].valid end));
