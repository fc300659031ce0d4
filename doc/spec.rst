Matera-DCC specification
========================

Matera-DCC serves the translation misses of one eight-core cluster and fills the in-package DRAM cache one 4 KB page
at a time. A page-table entry (PTE) names a DRAM-cache frame directly once the page is cached, so a core that hits in
its TLB reaches the cache without a tag lookup. The block walks the page tables, allocates frames, moves pages between
off-package memory and the cache, keeps the reverse map from frame to page, and evicts frames in the background with
shootdowns where a TLB still holds them. The scheme follows "A Fully Associative, Tagless DRAM Cache" (sections Cache
operations and Cache organization). The chip carries eight copies, one for each cluster.

Ports, registers, formats and resets are defined in ``doc/interface.rst``. This note describes the design behind them.

System rules
------------

The block relies on these rules of the system. A test that breaks one is not a test of the block.

* A cacheable page has exactly one PTE, reachable from exactly one block. Software marks a page non-cacheable (NC)
  when more than one PTE maps it, in any slot or cluster, and when a process runs in more than one cluster. Before a
  process moves to another cluster, software locks and releases the PTE of each of its cached pages (INV_COMMAND 3
  and 4), which evicts them. One physical page therefore never gets two frames, and a frame number is only ever used
  in the block that allocated it.
* A cacheable PTE is reachable from exactly one key ``{slot, vpn}``, so two slots never share a table that holds
  cacheable PTEs. A PTE reachable from several keys is NC, and after changing it software invalidates each of its
  keys (INV_COMMAND 1, or 2). Otherwise two walks of one PTE under two keys could start two fills of one page.
* Software changes a cacheable leaf PTE only under the PTE lock (INV_COMMAND 3, the change, INV_COMMAND 4), whether
  VC is set or not. An NC PTE that stays NC is written directly and invalidated with INV_COMMAND 1. The lock is keyed by the PTE and waits for a fill in progress, so a PTE with VC clear cannot change under a
  fill that has just read it (PM-1), and a frame that was evicted and refilled since software read the PTE is not
  touched (PM-9).
* A core sends at most one eviction notice on a miss and drops the others, and drops an unsent notice for a frame
  when a shootdown of that frame arrives (PM-6, PM-8). A core sends a notice for a frame ``F`` only while it holds
  no TLB entry naming ``F``, and drops an unsent notice for ``F`` when a response naming ``F`` arrives. The block
  voids a notice on its way when it takes that core's acknowledgment of the frame or answers that core with the
  frame (PM-7).
* The memory stop orders every later read or write of a page behind earlier writes to that page, in memory and in
  the cache.
* The cores, the memory stop and the page-table path are reset with the block's core domain.

Units
-----

==============  ===========================================================================  =======  ===========
module          job                                                                          planned  synthesized
==============  ===========================================================================  =======  ===========
``dcc_miss``    eight port registers, round-robin arbiter, ``MISS_ENTRIES`` fully            10,000   11,812
                associative table with merge, response selection and port registers
``dcc_walker``  PTE cache (three SRAMs), lookup pipeline, walk engine (one walk per          9,000    11,077
                entry), PTE-cache fill and invalidate
``dcc_ptport``  page-table port arbiter and response register                                         1,292
``dcc_alloc``   free-frame queue (SRAM ring and four-entry head), fill sequencer             8,000    4,538
``dcc_rmap``    reverse-map cache (two SRAM banks), residence and dirty bits in flip-flops,  (alloc)  16,247
                residence-set and clear pipelines, entry fetch and writeback
``dcc_evict``   hand sweep, eviction sequencer, PTE-lock command                             (alloc)  1,793
``dcc_mover``   staging ring (four two-port SRAMs), SEC-DED decode and encode, credits,      12,000   7,076
                poison flags, memory commands
``dcc_order``   lock table, drain check, shootdown engine                                    5,000    3,655
``dcc_regs``    register file and counters on ``core_clk``                                   3,000    4,789
``dcc_ahb``     AHB-Lite slave on ``fab_clk``, request/acknowledge crossing                  (regs)   360
==============  ===========================================================================  =======  ===========

Synthesized counts are from each unit mapped alone (run R01 in ``runs/``), with ``dcc_miss`` at 16 entries. The plan
counts ``dcc_rmap`` and ``dcc_evict`` with ``dcc_alloc``, and ``dcc_ahb`` with ``dcc_regs``. The residence bits in flip-flops, which the design review added, are most of ``dcc_rmap``.

Every unit runs on ``core_clk`` except ``dcc_ahb``. The core reset after its synchronizer (``core_reset``, active
high) resets every core-domain flip-flop that needs a value. Flip-flops have synchronous resets.

Hit path
--------

A miss that hits the PTE cache on a cached page is answered in seven cycles:

=====  =================================================================================================
stage  work
=====  =================================================================================================
0      handshake; the request enters port ``c``'s register (``miss_req_ready`` is high when it is empty)
1      round-robin pick of one full port register; the winner is registered with one copy of its key for
       each group of eight entries
2      compare with every entry (slot and VPN); merge into a matching entry or allocate a free one; the
       eviction notice is passed to the residence-clear queue; a new entry's lookup is registered
3      PTE-cache index (VPN bits 7:0) to the tag and both data SRAMs
4      SRAM read; tag compare of both ways (valid, slot, VPN bits 35:8); way select; PTE registered
5      flag decode, lock check of the frame in the lock table, result written to the entry
6      response selection: one done entry answers all its waiters; responses registered onto the ports
=====  =================================================================================================

Stage 2 is the long path. The key is registered at stage 1 in one copy for each group of eight entries (three for
24 entries), each copy driving the comparators of its group. The match vector, the lowest free entry and the merge or
allocate decision are computed in the cycle, and the entry is written at its end, so a duplicate in the next cycle
matches it. A port register keeps its miss until the miss is merged or allocated, and takes no part in arbitration
while its miss is in stages 1 and 2. A miss that can do neither (table full, or its key matches an entry that takes no
new waiters) is dropped from stage 2, and its port register competes again from the next cycle. A port therefore
takes a new miss at most every third cycle, which leaves eight ports well above one miss a cycle.

Entries are admitted in order while the table is full. A port whose miss needs a new entry and gets none is marked
waiting, and an 8x8 age matrix records which waiting ports were dropped before it. While any port waits, a free
entry is allocated only to the miss of the oldest waiting port, and stage 1 grants that port ahead of the round robin
(from a copy of the matrix result one cycle old, which keeps the matrix off the arbiter's path). The round-robin
pointer moves only on its own grants, so in the two cycles in which the oldest port's miss is in stages 1 and 2 the
round robin goes on from where it stood, and every other port with a miss is granted within eight of its grants,
dropped if its miss needs an entry, and marked waiting. A port stops
waiting when its miss is merged or allocated, or when its miss matches an entry, because it then waits for that
entry and not for a free one. A waiting port is therefore allocated an entry after at most seven other ports.

An INV_COMMAND 1 key takes stage 1 in place of a miss in the cycle of the command, so the stage 2 comparators find the
entries to mark stale. ROOT_HI writes and INV_COMMAND 2 mark entries one cycle after the command.

Miss-table entry: state (free, lookup pending, waiting, done), slot, VPN, a stale flag, a waiter bit, a 3-bit tag
and a write bit for each port, and the result (PFN, NC, fault, W). An entry takes a new waiter unless it is stale, or
it is done and names the frame under drain (between ``drain_valid`` and ``drain_done``). The stale flag is cleared
when the walker takes the entry's next lookup, and a marking in that same cycle wins. A done entry is freed once all
its waiters are answered. A miss that merges into a done entry in the cycle it is answered keeps the entry for
itself.

A replay waits for ``unlock_valid`` unless a lock was released, or the entry was marked stale, since its lookup was
taken. In that case it is looked up again at once, because the release it waits for may already have passed. A replay
that waits for the allocator (Allocation order) is parked instead and looked up again only when the walker wakes
it. A new entry's lookup goes straight to the lookup register, unless replays are waiting and the previous lookup was
also a new entry, so replays are not starved.

Response selection picks the oldest done entry that has waiters (round robin over entries is used; the order is
free). All its waiters are answered in one cycle. A write waiter on a page with W clear gets a fault. The response
stage sends a residence set ``{frame, core mask, dirty}`` for each entry answered with a frame. It does not answer when
the residence-set queue is full.

Walker and PTE cache
--------------------

The PTE cache has 256 sets of two ways. The tag SRAM word holds both ways, each ``{valid, slot[2:0], vpn[35:8]}``
(32 bits, way 0 in the low half). Data SRAM ``u_pte_data0`` holds way 0's PTE and ``u_pte_data1`` way 1's. LRU bits
are flip-flops (one for each set), updated on every hit and fill. The cache holds only final PTEs: P with NC, or P
with VC and PU clear.

All three SRAMs are read in every cycle that a lookup enters stage 3. Lookups come from new entries (stage 2) and from
replays; new entries win. A fill or an invalidate of a set takes two SRAM cycles: a read of the tag word, then a
write of the tag word and the data SRAM of the way written. Lookups to that set are held between the two, and any
lookup holding the SRAMs in those cycles waits, so each fill or invalidate costs two lookup cycles. The way written
by a fill is the way that already holds the key, else an invalid way, else the LRU way.

A lookup that misses starts a walk with tag = entry number. The walk engine keeps for each entry its state, level
and table PPN. The key is read from the miss-table entry, the leaf PTE address is ``{table PPN, VPN bits 8:0}``, and
the stale flag is the entry's. Walks issue one page-table read each through ``dcc_ptport``, in round-robin order. The
root is read from ``ROOT[slot]`` when level 0 is issued.

Leaf responses, and walks ended by a fault at a table level, do not answer directly. A leaf response waits in an
eight-entry queue, and leaf reads are issued only while the queue has room for their responses. From the queue a walk
end passes stages 3 to 5 like a PTE-cache fill, ahead of lookups and behind invalidates and allocator fills: its set is
read at stage 3 and, for an NC or VC leaf, written from stage 5. Its result, replay or allocation therefore uses the
stage 5 channel, and the lock checks are made at stage 5. At the leaf:

* P clear, or a response error: fault.
* PU set, or the leaf address locked in the lock table: replay (the entry's lookup is taken again after the lock is
  released).
* NC: answer with the PPN; fill the PTE cache unless stale.
* VC: answer with the frame (lock check by frame as at stage 5); fill the PTE cache unless stale.
* otherwise: hand the entry to ``dcc_alloc`` with the leaf address and PTE, unless stale.

A stale walk answers nothing and fills nothing: its entry replays. A walk becomes stale when an INV_COMMAND or root
write matches its key or slot, when a lock is taken on its leaf PTE address, or when its leaf read is issued while
the lock table holds that address. The last case covers a leaf read issued after a lock's broadcast and before its
PU write: the read returns the old PTE unmarked, and by the time it answers the lock can be gone and the frame
free (PM-2). The broadcast of a new lock and the lock table's address queries compare all 45 address bits. A walk
marked stale by a false match would replay and lose its place in the allocation order, and a walk that waits on a
lock held by software would wait on an unrelated PTE until the release, where the core that must send the release
can be the one that waits.

A walk end that needs a frame takes the allocator's request register only if the register is empty and no other
entry waits for it. Otherwise it is replayed and waits its turn (Allocation order). The walk end must not hold
stage 5, because the fills that would free a slot need stages 3 to 5 for their PTE-cache fill.

Lookups wait while an INV_COMMAND 1 or 2 is open. INV_COMMAND 1 invalidates the key's way like an eviction's update,
in the stage 3 to 5 slot of a fill, and INV_COMMAND 2 repeats the tag sweep that follows reset. ``inv_done`` is
raised when the miss table and the walker have marked their entries and the PTE cache has been updated. A root write
sweeps every set as INV_COMMAND 2 does, but through stages 3 to 5, so that it clears only the ways of its slot. It
reads two sets in a row and writes both, at most 520 cycles in all, while lookups and other jobs wait.
``inv_done`` follows its last write, so the AHB write completes after it. Without the sweep the slot's next process
would hit ways that its predecessor filled (PM-3).

An eviction's PTE-cache update ignores the slot. In the VPN's set it invalidates each way whose VPN matches and whose
stored PTE has VC set and names the evicted frame. Matching by ``{slot, vpn}`` would let a slot reused by another
process either lose its new entry or keep the old frame.

Allocation
----------

``dcc_alloc`` runs up to four fills at once, one for each fill slot. A fill of entry ``e`` for page ``P`` with leaf
PTE address ``a``:

1. take frame ``F`` from the head of the free queue (it waits while the queue is empty or ``CONTROL.ENABLE`` is clear);
2. lock ``{F, a}`` in ``dcc_order``; the request waits while ``F`` or ``a`` is locked, and the lock marks walks with
   leaf address ``a`` stale. If entry ``e`` was marked stale, or a lock on ``a`` was broadcast, since the walk handed
   it over, the fill gives up before it locks: it returns ``F`` to the free queue (or takes none, if it gives up at
   step 1) and replays the entry, whose replay waits for ``unlock_valid``;
3. write the PTE with PU added, and wait for the response;
4. ask ``dcc_mover`` to fill ``P`` into ``F``, and wait until its last beat has been sent;
5. install ``F``'s reverse-map entry ``{P, a, slot, vpn}`` with no residence bits and clean;
6. write the final PTE (VC, frame ``F``, PU clear), and wait for the response;
7. fill the PTE cache with the final PTE unless entry ``e`` is stale in the cycle of the fill's tag write, unlock,
   and answer entry ``e`` with ``F``.

The walk that hands an entry to the allocator fills nothing, and the fill of step 7 comes after the final PTE write
and before the unlock. A fill queued by the walk would otherwise land after the unlock with the PTE as read, over a
way that already holds the final PTE (PM-5). A stale entry's waiters asked before the marking and still get ``F``,
but its PTE may belong to another process by then, so it is not cached (PM-4). The check is made when the tag word is
written, because a root write's sweep can pass the set while the fill waits behind it. Step 2's check closes the gap
between the walk's leaf read and the fill's lock, in which the PTE lock or a second walk of the same PTE could
otherwise act on a PTE that the fill then writes back as it read it.

A page-table error in step 3 answers the entry with a fault, returns ``F`` to the free queue and unlocks. An error in
step 6 answers with a fault and unlocks, but leaves ``F`` installed: the evictor later takes it back and rewrites the
PTE with PU clear, whereas a frame returned at once would leave PU set in the PTE and make every miss on the page
replay for ever. The page-table tags are 32 + slot for the PU write and 36 + slot for the final write. The free-queue
head and the mover go round robin over the waiting slots, because both stay scarce under load and a fixed order would
starve the highest slot. The other shared resources (lock, page-table client, install, PTE-cache fill, result) go to
the lowest waiting slot. One install is in flight at a time, and its fields stay on the port until ``install_done``.

The free-frame queue is a 256-entry ring in the 256x32 SRAM with a four-entry flip-flop head. The head is refilled
from the SRAM whenever it has room, so a fill never waits on the SRAM port. A push goes straight into the head only
while the ring is empty and no refill read is in flight, so frames leave in the order they were pushed. A push waits
(``free_push_ready`` low) in a cycle that refills the head. The queue level (up to 260) goes to the evictor.

Allocation order
----------------

Walk ends that find the request register full, or find other entries waiting for it, wait in the order of their
first wait. The walker keeps the waiting entry numbers in a ring of ``MISS_ENTRIES`` places, with a bit for each
queued entry, so an entry is queued at most once:

* A walk end that needs a frame takes the register when the register is empty and the ring is empty or has the walk
  end's entry at its head. Any other walk end that needs a frame is replayed with ``replay_alloc``, and its entry
  joins the ring unless it is in it already. The miss table parks such a replay, which does not retry on
  ``unlock_valid``.
* While the register is empty, the walker wakes the head entry once (``alloc_wake_valid``), and the miss table makes
  it need a lookup. Only the head walks again, so the other waiting entries cost no page-table reads.
* The head keeps its place through stale replays and walk starts. It leaves the ring when it takes the register, is
  answered, or is replayed for a lock, because a lock held by the PTE-lock command must not stop every fill until
  software releases it. A head that finds the register full is parked and woken again.

The register is emptied only when a fill slot takes its entry, so each hand-over follows the completion of one fill,
and a waiting walk end is handed over after at most ``MISS_ENTRIES - 1`` others. Under sustained load, when every
entry waits for a fill, each freed entry also follows one fill completion. A miss that needs a frame therefore waits
for at most ``MISS_ENTRIES + 8`` fill completions before its own fill starts:

* 8 for its admission (seven older ports and its own, see Hit path),
* ``MISS_ENTRIES - 1`` for the hand-overs ahead of its own,
* one for a fill slot to take it from the register.

The bound does not cover a miss whose PTE stays locked by the PTE-lock command or keeps PU after a page-table error,
because such a miss waits for software. Nor does it cover a miss whose fill gives up at step 1 or 2 of Allocation
after an INV_COMMAND or a ROOT write marks its entry stale. The entry is then replayed and joins the ring again at its
end, so the bound counts again from the give-up.

Reverse map and residence bits
------------------------------

The reverse-map cache holds 512 entries in two banks, one for each value of frame bit 0, each direct-mapped by frame
bits 8:1, with frame bits 19:9 as the tag. The SRAM word is:

=======  ==================================================================
bits     field
=======  ==================================================================
35:0     PPN
80:36    leaf PTE word address
83:81    slot
110:84   VPN bits 35:9
121:111  tag (frame bits 19:9)
122      valid
123      queued: the frame is in the free queue or being filled
124      present: the word holds a frame's entry (cleared by the tag sweep)
125      freed: made invalid by the PTE-lock command, written back to memory as invalid
127:126  zero
=======  ==================================================================

The residence bits (eight for each of the 512 entries) and a dirty bit for each entry are flip-flops. A miss in the
cache writes the old entry back to memory (two page-table writes, with its residence and dirty bits) if it is valid
or queued, then fetches the new one (two reads). An install or an update overwrites the whole entry and fetches
nothing. Frames are allocated in hand order, so recently filled frames fall in different entries. After a core reset
the tag sweep clears both banks in 256 cycles, then ``rmap_init_done`` rises; no set, clear or engine request is
served before.

The queued state is kept in memory too (word 1 bit 57), because the hand must not push a frame a second time when it
passes it again before it has been allocated.

Each bank has its own three-stage pipeline: stage A picks an access (tag sweep, then the engine, then a set, then a
clear), stage B registers the tag check on the SRAM output together with the slot's nine flip-flops (read through a
one-hot AND-OR, with the value that stage C writes in the same cycle forwarded), and stage C computes the new value and
writes it. Each slot's nine flip-flops sit behind their own clock gate, opened only for the slot that stage C writes,
and take the new value from a bus shared by the bank, so a slot carries no logic of its own. Lookups, updates,
installs and every replacement go through one engine that handles one request at a time (priority: a set that missed,
an install, an update, a lookup). Its SRAM reads and writes, and its flip-flop reads and writes, go down the same bank
pipeline. The engine holds its slot from its read to its write, so sets and clears of that slot wait and the
flip-flops that it writes back do not change under it. Page-table tags are 48 and 49 for the write-back of words 0 and
1, 50 and 51 for the fetch.

The engine writes the slot only after every page-table access of the replacement has been answered. It sends the two
write-back writes and the two fetch reads back to back, and an install or an update over a live entry waits for the
two write-back responses. If any response reports ``pt_rsp_err``, the engine drops what it fetched and starts the
replacement again from its read of the slot. The slot still holds the old entry with its residence and dirty bits,
because the engine has kept it, so the next attempt writes the same two words back. Writing them again is harmless
whether or not the failed write took effect. An entry therefore leaves the cache only once memory holds it, and no
residence bit, dirty bit, queued or freed state is lost. The entry brought in comes from a fetch without an error, so
a lookup never reports a state that was not read.

Nothing bounds the number of attempts while the page-table path keeps failing accesses to the reverse-map region. The
engine then serves nothing else: lookups, installs and updates wait, residence sets that miss fill the set pool, and
the full pool stops the response stage. We accept the stall, because the cached entry is the only copy of its frame's
residence bits, and any other outcome could let the frame be reused while a core maps it. A failed fetch is repeated
too, rather than taking the frame out of service, because a PTE-lock command whose lookup found the frame queued would
end with the no-frame flag while cores still hold the frame.

A residence set ``{F, mask, dirty}`` reads ``F``'s bank for a tag check, then ORs the mask (and dirty) into the
flip-flops. If the entry holds another frame, the entry is replaced first. Sets are never dropped: a full set queue
stops the response stage. The four-entry set pool keeps a set until its tag check hits; a set that misses waits for
the engine to bring its frame's entry in, then checks again. A clear ``{F, core}`` waits in an eight-entry queue for a
cycle in which ``F``'s bank is free, then does the same tag check and clears the bit. A clear is dropped when its
queue is full, which CLEARS_DROPPED counts, or when the entry holds another frame, which is not counted; either only
leaves a bit set. A set cancels every older
clear for the same frame and core, queued or in its tag check, so a clear never undoes a later answer. A clear that
arrives in the same cycle as such a set is older than it (the answer has not reached the core yet) and is cancelled
too. A notice that is still in the miss unit when a shootdown of its frame is acknowledged was sent before the
shootdown, so the miss unit drops it on ``shootdown_ack``; otherwise it could reach the clear queue after the frame's
next fill and its set, and clear a bit that a later answer needs. Notices already in the clear queue need no such
care, because the bits are cleared at step 7 of the eviction and any later set cancels them.

For the same reason the miss unit drops core ``c``'s waiting notice for ``F`` when a response names ``F`` to core
``c``. The notice can be in the port register, in stages 1 and 2, or still on the pins with ready low, and it was
written by the core before that response arrived. To keep the late ``miss_req`` inputs off the comparator, each port
registers the notice on its pins and the frame of its response, and compares the two registered copies in the next
cycle. A miss that is still waiting keeps a sticky flag that voids its notice when the handshake takes it.

Eviction
--------

The evictor runs while ``CONTROL.ENABLE`` is set and the free queue holds fewer than the high water mark, and starts
whenever the queue falls below the low mark or is empty, so a low mark of 0 starts it on an empty queue. Its hand
sweeps frames 0 to ``FRAME_COUNT``-1 in order and wraps. For each frame it reads the reverse-map entry:

* invalid: the frame is free; it is marked queued and pushed to the free queue;
* queued: skipped;
* valid with no residence bit: evicted;
* valid with residence bits: skipped. If a full sweep evicts nothing, the next valid frame after the hand is evicted
  with shootdowns. If that forced sweep finds no valid frame either (every frame is queued), the hand stops until the
  queue level falls below its value at that moment, or until a fill installs a frame.

An eviction of frame ``F`` (page ``P``, leaf address ``a``):

1. lock ``{F, a}``; the request waits while ``F`` is locked or a fill holds ``a`` (address bits 19:0 compared).
   The lock marks walks of ``a`` stale, and from the start of the drain no done miss-table entry naming ``F`` takes new waiters;
2. drain: wait until no answer naming ``F`` is in walker stages 5 and 6, in a done entry, or in the residence-set
   queue or pipeline;
3. read ``F``'s residence and dirty bits; if any residence bit is set, send one shootdown to those cores and wait for
   every acknowledgment;
4. read the PTE; if it has VC set and names ``F``, or has PU set and VC clear with PPN ``P`` (a failed fill of ``P``,
   into ``F`` or another frame; no fill of ``a`` runs, by step 1), write it with PU added, and otherwise skip steps 4
   to 6 and only free the frame. A PTE with VC clear names no frame, so ``F`` is then taken as clean;
5. if dirty, ask ``dcc_mover`` to write ``F`` back to ``P`` and wait until its last beat has been sent;
6. write the final PTE (VC clear, PPN ``P``, PU clear);
7. invalidate matching PTE-cache ways, mark the reverse-map entry queued, push ``F`` to the free queue, unlock.

Evictions overlap in three stages. The front end sweeps and takes a victim through steps 1 to 4, then passes it to the
waiting stage, which hands it to the back end once the back end is free. The back end runs steps 5 to 7. While a dirty
victim waits and the back end is busy, the waiting stage already asks ``dcc_mover`` for its writeback (step 5), so
that the mover holds the next writeback when the current one ends. Otherwise the back end's steps 6 and 7 and the
hand-over come between two writebacks, and with a 120-cycle read latency each of their cycles is lost at the mover.
The front end meanwhile sweeps on and takes the next victim up to step 4, and waits with it locked until the waiting
stage is free. A forced eviction first passes every frame at five cycles each, so with 40 frames it reaches step 4
about 250 cycles after its sweep starts, which with only two stages is late for a mover that finishes a fill and a
writeback every 256 cycles. The evictor therefore holds at most three locks and two writebacks in the mover, whose
done pulses come in command order. Without the overlap the mover idles while the evictor sweeps and takes its next
victim, which takes longer than a page when every frame holds residence bits. The sweep skips the frames that the
waiting stage and the back end hold, and the water marks count those frames as free already, so the front end does not
evict one frame too many. The back end goes first at the shared page-table client, reverse-map update, free-queue push
and unlock. A skipped frame costs five cycles, because a lookup that hits the reverse-map cache answers in the cycle
after its tag check and the next lookup follows at once.

The PTE-lock command (INV_COMMAND 3) names a PTE by its key ``{slot, vpn}`` and word address ``a`` (LOCK_PTE).
``dcc_regs`` first invalidates the key as INV_COMMAND 1 does, and completes the write. The evictor then runs the
command, whether or not ``CONTROL.ENABLE`` is set. It asks for the lock of step 1 at once, and runs the steps after
it between two frames of the sweep, once the waiting stage and the back end are free:

1. lock ``{a, slot, vpn}`` with no frame; the request waits while ``a`` is locked by a fill or an eviction, and the
   lock marks walks of ``a`` stale;
2. read the PTE;
3. if P and VC are set and NC is clear, evict the frame ``F`` that the PTE names by steps 1 to 7 above, with a lock
   ``{F, a}`` of its own that passes the command's lock on ``a``. At step 7 the frame is marked invalid in the
   reverse map and not pushed, so the hand pushes it when it passes. Otherwise set the no-frame flag;
4. drop the busy flag. The lock is kept until INV_COMMAND 4 names the key.

The command keys the lock by the PTE and not by a frame, because software reads the frame before the command arrives.
In between the frame can be evicted and refilled with another page (PM-9), or a fill can start on a PTE that software
read with VC clear (PM-1). Waiting for the PTE's lock lets such a fill complete, and step 3 then evicts its frame. The
lock is taken without waiting for the front end, because a sweep eviction can hold the front end through a long
shootdown, and a walk after the command's invalidate would otherwise start a fill that the command then evicts. The
frame is not pushed because commands come at any rate, and pushes beyond the high water mark would fill the queue and
stop the push. A page-table error in steps 2 or 3 sets the error flag and keeps the lock.

A page-table error in steps 4 to 6 ends the eviction: the frame is unlocked and left valid, and the hand moves on.
After an error in step 6 the PTE-cache ways that name the frame are invalidated first, as in step 7, because the
failed write may have cleared VC in the PTE. The PTE then names the frame with PU set, or names no frame with PU
clear. In the second case the frame stays valid for ``P``, dirty bit included, while a miss on ``P`` can fill ``P``
into another frame. Because an eviction's lock waits while a fill holds ``a``, the frame's next eviction reads the PTE
before such a fill locks ``a`` or after it unlocks. It completes if the PTE names the frame. If the PTE holds PU with
VC clear, left by this frame's failed final write or by a later fill of ``P`` that failed after its PU write, the
eviction clears PU at step 6 but writes no data back at step 5, because the page in memory can be newer than the
frame. Any other PTE only frees the frame. The frame was written back at step 5 and no answer has named it since, so
no store is lost.
The page-table tags are 40 (PTE read), 41 (PU write) and 42 (final write). Writebacks use mover id 4 for the sweep and 5 for the PTE-lock command.

Page mover
----------

The mover takes commands ``{fill or writeback, frame, PPN, id}`` from a two-entry queue and reports ``id`` done when
the last outbound beat of that command has been sent. It issues the read command and the write command of each page
on ``mem_cmd``, and can start the next page's read while the current page streams out, so it sustains one page per
128 cycles.

Inbound beats are registered at the port, decoded by four (72,64) SEC-DED decoders in two stages (syndrome, then
correction), and written to the staging ring: four two-port 128x64 SRAMs, one lane each, addressed by beat. Outbound
beats are read from the ring as soon as they are written and an outbound credit is held, encoded again in one stage,
and registered onto ``mem_out``. Each beat read out of the ring returns one inbound credit. A poisoned lane is marked
in the 128 x 4 poison flip-flops beside the ring, goes out with check bits 0 and 1 inverted, and is logged in
ECC_LOG with ``IRQ_STATUS`` set.

Ordering unit
-------------

The lock table holds eight entries ``{frame, frame valid, PTE address, slot, vpn, owner}``. Fills hold at most four,
the evictor three (the command's eviction among them) and the PTE-lock command one. It answers four queries in the same cycle: is a frame locked (stage 5
and walk answers naming a frame), is a PTE address locked (walk responses, and leaf reads at issue), is a PTE
address locked for a new lock request, and is a key held by the PTE-lock command (matched by INV_COMMAND 4). A fill's
lock request waits while its frame is locked, an eviction's while its frame is locked or a fill holds its PTE
address, and the command's while its PTE address is locked. Each entry records whether a fill holds it, and the
eviction's address check compares bits 19:0 only, since a false match only delays the eviction. Each new lock is broadcast for one cycle
``{frame, address}``, in the first cycle in which the queries see it. The drain check ORs the busy signals of the
walker, the miss table and the residence pipeline for the draining frame into a register, and the drain ends after two
quiet samples in a row, so a one-cycle gap where an answer passes from one unit to the next is not taken as quiet.
Every unit must still hand an answer on without a gap. The shootdown engine drives ``sd_req_valid`` for one cycle and
collects ``sd_ack`` (registered at the port) into a mask until it equals the request mask. In the cycle after the
pulse the acknowledgment register still holds the port value of the pulse cycle, so the register is counted only
from the cycle after that, and ``shootdown_ack`` is gated the same way.

Registers and crossing
----------------------

``dcc_ahb`` decodes the AHB-Lite address phase on ``fab_clk``. Fabric registers answer at once. A core register access
raises a request level, held with its address, write data and direction stable, that crosses to ``core_clk`` through a
two-flop synchronizer. ``dcc_regs`` acts on the request (a read or a write, and for commands the marking), then raises
an acknowledgment level with the read data held stable, which crosses back the same way. The fabric side ends the
transfer and lowers its request, and the core side lowers the acknowledgment. While the core domain is in reset, its
reset state crosses to the fabric side, and an access gets ERROR. Each side treats the other's reset as an abort.
The fabric side ends an access with ERROR when the core domain enters reset. The core side acts on a request only
after it has seen the request low since its own reset or since it took the previous request. A request that falls
before it is acknowledged was abandoned by a fabric reset, so the core side completes its action and raises no
acknowledgment. The fabric side's next request then waits until that action is done and is answered by its own.

Clocking and resets
-------------------

``core_clk`` (1.25 ns) clocks every unit but ``dcc_ahb``, which runs on ``fab_clk`` (2.5 ns). The two are
asynchronous. Only the request and acknowledge levels of the register crossing, the core domain's reset state and
the interrupt level cross, each through a ``dcc_sync`` two-flop synchronizer, and the address and data buses that they
qualify are held stable while they are sampled. Each reset pin passes a ``dcc_reset_sync`` in its own domain.

Clock gating is by ``dcc_clock_gate`` (ICGx1) on every register group that loads under one enable: miss-table
entries, walk state, residence slots, poison flags and the wide pipeline banks. Its test enable is ``scan_en``, so
every gated flop shifts in scan mode. The miss port registers' gates open on the registered ``miss_req_ready``,
not on the handshake, so that no request input reaches a clock-gate enable: from ``miss_req_valid[0]`` through the
enable's setup, the handshake form missed by 49.8 ps at SS after global routing (run R15, trial V6), the only
failing endpoint. Such a register samples the pins on each cycle that its port is ready and holds the miss that was
taken, since a full port is not ready and the arbiter grants only full ports. There are eight scan chains: seven
on ``core_clk`` and one on ``fab_clk``. No chain ends on the first stage of a synchronizer.

Chains are stitched by location after global placement, in strips up and down the die. Once the clock tree exists,
each chain is reordered so that the flops of one leaf net follow each other, with a nearest-neighbour path over the
leaves. Neighbours in a chain then mostly share a leaf, so the scan hold path carries no leaf-to-leaf skew (run R06).
A step to a leaf clocked later than the current one costs 1 um of path for each ps, so most links between leaves run
from a later to an earlier clock, and their scan hold gains the skew instead of losing it. The first flop of a chain
is a port register (it takes ``scan_in``), so it is chosen within 10 ps of its clock's mean arrival. The last flop,
which drives ``scan_out``, is kept. The final order is written beside the databases (``scan_chains_cts.txt``).

The clock tree is built from LVT BUFx4, BUFx8 and BUFx12 cells, with no non-default rule on any clock net, because
the double-spacing rule on the roots of the 512 reverse-map slot subtrees kept global routing from converging. Each
SRAM's clock pin is taken off the tree before it is built and hung afterwards on a leaf buffer of its own, fed from
the register-tree net whose arrival comes nearest 30 ps ahead of the SRAM's earliest feeding register. That covers
part of the 50 ps hold that the SRAM inputs need, so fewer hold buffers stand in the SRAM pin channels.

A register on a port path must be clocked within 62.5 ps of its clock's mean arrival, and the tree builder left the
memory command registers as its latest sinks, 114 ps after the mean (run R09). Port registers on a leaf of the
register tree that are more than 40 ps from the mean at SS therefore leave that leaf. Those of one leaf get a BUFx4
of their own, fed from the register-tree net whose measured arrival brings them nearest the mean, and a leaf buffer
left with no register is removed.

An input register is clocked 25 ps at SS (about 14 ps at FF) ahead of the mean instead, and no earlier than 40 ps. Its input's minimum delay
of 0 counts from the early latency of the reference register at the mean, and its hold from its own late latency.
The two clock paths part at the clock pin, so there is no reconvergence credit, and a register at the mean needs
some 45 ps of data path at FF. At the mean, the inputs of run R16 took 3,526 hold buffers, three to six behind each
pin. Input registers behind a clock gate of their own (the miss ports, the memory data and the AHB-Lite hold
register) move with their gate, and the free input registers of one leaf net move together. Each such group is fed
from its own branch of the built tree, one or more buffers above its place, chosen from the measured arrivals at
those buffers and then measured again.

Every top-level input enters a flip-flop and every output leaves one, so each port budget leaves the rest of the
period to one wire and one register. Each input except the clocks has a BUFx2 at its pin, and so does each scan
output, so that no port meets logic directly and hold can be repaired behind an input. With the 625 ps budget of
the miss ports and 38 ps of uncertainty, a miss input has 587 ps for its wire and the setup of its port register.
The 440 ps memory budget leaves 772 ps.

Floorplan
---------

The outline is a rectangle 1.4 times taller than wide, because the west and east edges carry almost all the pins
(900 on the west, 810 on the east and 108 on the south). It was fixed at RTL freeze from the measured netlist, the
synthesized netlist of run R02 (9,445 um2 of cells, scan flops and clock gates included), and the 6,390 um2 of
macros. At 54% starting utilization these need 29,324 um2 of core.

The keep-out is not counted as usable core, because no cell may be placed in it. Its part inside the core (23.9 x
23.9 um, 572 um2) is therefore added to the 29,324 um2. With a 1.08 um margin from the die edge to the rows on every
side, the die width w solves (w - 2.16) x (1.4 w - 2.16) = 29,896 um2, so w = 147.98 um. The core is then 145.8 x
205.2 um (snapped to the site width and to row pairs), the die 147.96 x 207.36 um, and the starting utilization 53.96%.
The frozen width is ``frozen_die_width`` in the flow settings.

==========  ==============================================================================================
region      contents
==========  ==============================================================================================
west band   miss ports, miss table and response registers, ordering unit and shootdown logic
north band  the three PTE-cache SRAMs west of the keep-out, mirrored so two pin edges face one channel,
            with the walker between them
south band  the two reverse-map banks mirrored about a 14 um channel, the free-queue SRAM, the reverse-map
            and residence logic, allocator and evictor; registers south-west beside the AHB pins
east band   the four staging SRAMs south of the keep-out with their pin edges facing east, SEC-DED and
            credit logic between them and the ``mem_`` pins; ``pt_`` pins above them, below the keep-out
keep-out    25 um square at the north-east corner, placement blockage and M1 to M4 routing blockages,
            no pins on its edges
==========  ==============================================================================================

Every kit macro has its signal pins on one vertical edge (M4), so macros are placed in R0 or MY only. Each macro has a
2 um halo, and every channel leaves room for the hold buffers that the SRAM inputs need (50 ps of hold, with no HB
delay cells on the approved list).

The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps
at 10 um for power only. Signals use M1 to M7. The chip feeds the block from its bump array, modelled as each rail's
bumps on a 40 um pitch with sources on the M9 straps under each pad, so each 16 um pad covers one or two straps of
its rail. Static drop must stay within 2% of the supply on each rail, with each SRAM taken as 3 mW.

Each SRAM's supply pins are M4 bars across its width, joined to the M5 straps above. The 8.36 um wide SRAMs (the
staging buffer and the free-frame queue) sit under only one or two core straps, and in run R07 they dropped about
10 mV below the cells beside them. They get M5 straps of their own at a 1.08 um pitch, tied to the M6 straps (run R08).

Internal interfaces
-------------------

All internal signals are ``core_clk``, active high. ``E`` is ``$clog2(MISS_ENTRIES)`` (5 for 17 to 32 entries).

Miss table to walker:

================  ======  =================================================================
signal            width   meaning
================  ======  =================================================================
``lookup_valid``  1       a lookup request (new entry or replay)
``lookup_ready``  1       walker takes it this cycle
``lookup_entry``  E       entry number, also the walk tag
``entry_slot``    3xENT   keys of all entries; the walker reads the key of ``lookup_entry``
``entry_vpn``     36xENT  and of walk ends from them
``entry_stale``   ENT     stale flags of all entries
================  ======  =================================================================

Walker and allocator to miss table (two result channels, each one a cycle):

========================  =====  ========================================================================
signal                    width  meaning
========================  =====  ========================================================================
``result_valid``          1      the entry is done (walker stage 5 or walk end)
``result_entry``          E
``result_pfn``            36     frame (zero-extended) or PPN
``result_nc``             1
``result_fault``          1
``result_writable``       1      W of the PTE
``result_hit``            1      answered from the PTE cache (to ``dcc_regs`` as ``event_hit``, one pulse
                                 for each entry)
``replay_valid``          1      the entry must be looked up again
``replay_entry``          E
``replay_alloc``          1      the replay waits for the allocator: the entry is parked until woken
``alloc_wake_valid``      1      from the walker: the parked entry ``alloc_wake_entry`` (E) is looked up again
``fill_result_valid``     1      from ``dcc_alloc``: the fill of the entry is done
``fill_result_entry``     E
``fill_result_frame``     20
``fill_result_writable``  1
``fill_result_fault``     1
``fill_result_replay``    1      the fill gave up before its lock: the entry replays instead
========================  =====  ========================================================================

Stale marking, locks and drain:

=====================  =====  ======  ==========================================================
signal                 width  from    meaning
=====================  =====  ======  ==========================================================
``inv_key_valid``      1      regs    INV_COMMAND 1: ``inv_slot``, ``inv_vpn``
``inv_all_valid``      1      regs    INV_COMMAND 2
``root_write_valid``   1      regs    ROOT_HI written: ``root_write_slot``
``inv_done``           1      walker  marking and PTE-cache update finished
``walk_stale``         ENT    walker  one bit for each entry whose walk became stale this cycle
``lock_event_valid``   1      order   a new lock: ``lock_event_addr`` (to the walker)
``frame_query``        20     walker  stage 5 frame; ``frame_locked`` answers in the cycle
``addr_query``         45     walker  walk leaf address; ``addr_locked`` answers in the cycle
``leaf_query``         45     walker  leaf read in the walker's request register; ``leaf_locked``
                                      answers in the cycle
``drain_frame``        20     order   frame being drained
``walker_frame_busy``  1      walker  stage 5 names ``drain_frame`` (stage 6 is the done entry)
``miss_frame_busy``    1      miss    a done entry, or the residence-set register, names
                                      ``drain_frame``
``rmap_frame_busy``    1      rmap    a residence set for ``drain_frame`` is queued or in flight
``unlock_valid``       1      order   a lock was released (replays may retry)
=====================  =====  ======  ==========================================================

Walker to allocator, and PTE-cache updates:

==========================  =====  ================================================================
signal                      width  meaning
==========================  =====  ================================================================
``alloc_valid/ready``       1      an entry needs a frame
``alloc_entry``             E
``alloc_slot``, ``_vpn``    3, 36
``alloc_pte_addr``          45
``alloc_pte``               64     leaf PTE as read
``ptec_fill_valid/ready``   1      from ``dcc_alloc``: fill ``{slot, vpn}`` with ``ptec_fill_pte``
``ptec_fill_entry``         E      the fill's entry, whose stale flag the walker checks at the tag write
``entry_stale``             ENT    to ``dcc_alloc`` as well: a fill whose entry is stale gives up
``lock_event_valid``        1      to ``dcc_alloc`` as well: a fill that sees a lock on its PTE
                                   address (``lock_event_addr``, all 45 bits) gives up
``ptec_evict_valid/ready``  1      from ``dcc_evict``: invalidate ways of ``ptec_evict_vpn`` naming
                                   ``ptec_evict_frame``
==========================  =====  ================================================================

Page-table clients (``dcc_ptport``). Each client has ``*_pt_req_valid``, ``*_pt_req_ready``, ``*_pt_req_addr``,
``*_pt_req_write``, ``*_pt_req_wdata`` and ``*_pt_req_tag``; every client sees the registered response
``pt_rsp_valid_q``, ``pt_rsp_tag_q``, ``pt_rsp_rdata_q``, ``pt_rsp_err_q`` and takes the tags it owns. The walker
only reads and has no write or write data. The arbiter registers the request onto the port behind a skid register, so
``pt_req_ready`` reaches only the two port registers and a client's ready depends on flip-flops alone. Priority is
fixed: reverse map, evictor, allocator, walker.

======  ========
client  tags
======  ========
walker  0 to 31
alloc   32 to 39
evict   40 to 43
rmap    48 to 51
======  ========

Mover commands (from ``dcc_alloc`` and ``dcc_evict``, arbitrated inside ``dcc_mover``): ``*_move_valid/ready``,
``*_move_writeback``, ``*_move_frame`` (20), ``*_move_ppn`` (36), ``*_move_id`` (3); done: ``move_done_valid``,
``move_done_id``, ``move_done_poisoned``. Ids 0 to 3 are fill slots, 4 and 5 the evictor. The mover also reports, in
the cycle after each beat's correction, ``ecc_corrected`` (4) and ``ecc_poisoned`` (4) as lane masks, with
``ecc_page`` (20, the frame of a fill or PPN bits 19:0 of a writeback), ``ecc_beat`` (7) and ``ecc_writeback``.

Reverse map (``dcc_rmap``):

===========================  =========  =====================================================================
signal                       from       meaning
===========================  =========  =====================================================================
``res_set_valid/ready``      miss       ``res_set_frame`` (20), ``res_set_mask`` (8), ``res_set_dirty``
``res_clear_valid``          miss       ``res_clear_frame``, ``res_clear_core`` (3); never stalls
``install_valid/ready``      alloc      ``install_frame``, ``_ppn``, ``_pte_addr``, ``_slot``, ``_vpn``, held
                                        until ``install_done``
``rmap_lookup_valid/ready``  evict      ``rmap_lookup_frame``, held until ``rmap_lookup_done``, which comes
                                        with ``rmap_state`` (0 invalid, 1 queued, 2 valid), ``rmap_ppn``,
                                        ``rmap_pte_addr``, ``rmap_slot``, ``rmap_vpn``, ``rmap_residence``,
                                        ``rmap_dirty`` (valid in the cycle of the done pulse)
``rmap_update_valid/ready``  evict      ``rmap_update_frame``, held until ``rmap_update_done``: the entry
                                        becomes queued, its residence and dirty bits clear
``rmap_update_invalid``      evict      with ``rmap_update_valid``: the entry becomes invalid instead of
                                        queued (the PTE-lock command's eviction)
``install_done``             rmap       to ``dcc_alloc``, and to ``dcc_evict``, where it restarts a parked hand
``drain_frame``              order      ``rmap_frame_busy`` answers for it, in the cycle
``rmap_init_done``           (to regs)  tag sweep finished
``event_clear_dropped``      (to regs)  one-cycle pulse for each clear dropped on a full queue
===========================  =========  =====================================================================

Free queue (inside ``dcc_alloc``): ``free_push_valid/ready``, ``free_push_frame`` from the evictor; ``free_level`` (9)
to the evictor.

Order unit requests (from ``dcc_alloc`` and ``dcc_evict``): ``*_lock_valid/ready`` with ``*_lock_frame``,
``*_lock_addr``, ``*_lock_slot``, ``*_lock_vpn`` returns ``*_lock_index`` (3) in the grant cycle; ``*_unlock_valid``
with ``*_unlock_index``; from the evictor ``drain_valid/done`` and ``shootdown_valid/done`` with ``shootdown_mask``.
More signals of ``dcc_order``:

=======================================  =========  =========================================================
signal                                   from       meaning
=======================================  =========  =========================================================
``command_lock_valid/ready``             evict      the PTE-lock command's lock ``{address, slot, vpn}``
``command_lock_addr``, ``_slot``,        regs       (``pte_lock_addr``, ``_slot``, ``_vpn``) with no frame;
``command_lock_vpn``                                waits while the address is locked, and goes first
``release_valid``, ``release_slot``,     regs       INV_COMMAND 4: frees the PTE lock of that key
``release_vpn``
``drain_valid``, ``drain_done``          evict      one-cycle pulses; the drain frame is the frame of the
                                                    evictor's last lock, held on ``drain_frame``. The miss
                                                    table watches both pulses.
``shootdown_valid``, ``shootdown_done``  evict      one-cycle pulses; ``sd_req_frame`` is ``drain_frame``
``shootdown_ack`` (8)                    (to miss)  acknowledgments taken in this cycle for ``sd_req_frame``:
                                                    the miss unit voids those cores' notices for that frame
                                                    still in its port registers and stages 1 and 2
``event_shootdown``                      (to regs)  one-cycle pulse for each shootdown sent
=======================================  =========  =========================================================

A lock request waits (ready low) while its frame is locked by another entry, and the command's while its PTE address
is locked; the command's request goes first, then the evictor's, then the allocator's, one in a cycle. The allocator
never asks while its PTE address is locked: it gives up on a lock broadcast since its walk, and holds its request in
the cycle of one. Lock, unlock, drain and shootdown handshakes are one-cycle pulses from the requester's state, and
every answer (``lock_event_*``, ``unlock_valid``, ``drain_done``, ``shootdown_done``, ``sd_req_*``) comes from a
register.

Registers to units (``dcc_regs``):

==========================================  ==========  =========================================================
signal                                      dir         meaning
==========================================  ==========  =========================================================
``enable``, ``frame_count`` (21),           out         CONTROL.ENABLE, FRAME_COUNT, RMAP_BASE_HI and _LO,
``rmap_base`` (45), ``water_low``,                      WATER_MARKS
``water_high`` (9 each)
``root_ppn`` (8 x 36)                       out         committed roots, slot ``s`` in bits ``36s +: 36``
``inv_slot``, ``inv_vpn``,                  out         the key of INV_VPN_LO/HI, for commands 1, 3 and 4
``release_slot``, ``release_vpn``
``release_valid``                           out         INV_COMMAND 4, in the cycle of its ``inv_key_valid``
``pte_lock_valid``                          out         INV_COMMAND 3 once its marking is done (not sent while
                                                        busy or held)
``pte_lock_addr`` (45), ``pte_lock_slot``,  out         LOCK_PTE and the key, as they were at the write of
``pte_lock_vpn``                                        command 3
``pte_lock_busy``                           in (evict)  high from the cycle after ``pte_lock_valid`` until the
                                                        lock is taken and any eviction is done
``pte_lock_empty``                          in (evict)  level: the locked PTE named no frame
``pte_lock_error``                          in (evict)  level: a page-table error ended the command
``pte_lock_held``                           in (order)  the PTE lock is held, until ``release_valid`` frees it
``walker_init_done``, ``rmap_init_done``    in          tag memories cleared; INIT_STATUS is their AND
``event_hit``, ``event_walk``,              in          one-cycle pulses, one count each
``event_fill``, ``event_writeback``,
``event_eviction``, ``event_shootdown``,
``event_clear_dropped``
``irq_status``                              out         IRQ_STATUS bit 0, to ``dcc_ahb``
==========================================  ==========  =========================================================

Register crossing (``dcc_ahb`` to ``dcc_regs``): ``reg_request`` (level), ``reg_address`` (6, word offset from
0x100), ``reg_write`` and ``reg_write_data`` (32), held while the request is high; back ``reg_acknowledge`` (level)
and ``reg_read_data`` (32), held while the acknowledgment is high. ``dcc_ahb`` also takes ``core_reset`` and
``irq_status`` and synchronizes them to ``fab_clk``.
