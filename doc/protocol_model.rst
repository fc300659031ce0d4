Matera-DCC protocol models
==========================

The ordering protocol of the block (misses, hits in flight, allocation, eviction, locks, shootdowns, eviction notices
and the software commands) is checked in two Murphi models with the explicit-state checker rumur:

* ``model/messages.m`` describes the protocol as messages and atomic steps. A message that a state does not expect
  stops the check.
* ``model/pipeline.m`` describes the walker and hit pipeline cycle by cycle (stages 2 to 6, walk responses, the
  tag-SRAM jobs and the residence-set pipeline), together with the evictor that reads their state.

Both are written at the smallest size at which requests collide. Each model has constants of two kinds. Scope
constants cut it into runs that finish in minutes. Rule constants choose between the rule of the plan, which already
holds the design-review fixes DR-1 to DR-12, and the rule that we adopt. The model files hold the adopted rules, and
every counterexample below is a run that sets one rule back and must fail with the error that it names.

Running them
------------

``make model`` builds and runs the passing runs, and fails unless every one ends with no error. ``make
model-counterexamples`` runs every counterexample, and fails unless each one stops on its expected error. Both call
``model/run_models.py``, which writes each run's model with its constants set, its C verifier and its log to
``build/model/``. ``make model-tools`` installs rumur from Debian when it is missing. A missing tool, a time-out
(300 s), a log without a state count or any other result than the expected one is a failure.

The verifiers are compiled with ``gcc -O2 -mcx16`` and use ``--deadlock-detection stuck``. ``make model`` gives each
verifier ``MODEL_THREADS`` threads (4 by default). The counterexamples run with one thread each, four at a time, so
that each trace is the shortest one and the same from run to run.

Message model
-------------

The model has these agents:

* Cores. Each holds a TLB entry for each page (a frame, or a PPN for an NC page), the state of each miss (none, live,
  or discarded after a context switch or a PTE change), its unsent eviction notices, one request at the port and the
  acknowledgment of a shootdown. A core can drop a translation at any time, and its next miss carries one notice.
* Response channels, one for each core, in order. They carry responses and shootdowns, so a core handles both in the
  order they arrive.
* The block. It holds the miss-table entries (free, lookup, walk, walk read, replay, allocation, done) with their
  waiters and stale flags, a PTE-cache entry for each page, the reverse map and residence bits of each frame, the
  residence-set pipeline, a one-entry clear queue, the evictor and the evict-page command.
* Memory, with the PTEs and, for each physical page, at most one write in the memory stop.
* Software, which changes a PTE (with or without the evict-page command, then the invalidate) and writes the context
  root once, moving the slot from table 0 to table 1.

Page contents are abstracted to one flag for each copy (a frame, a page in memory, a write in the stop) that says
whether the copy holds the latest data of its page. A page is taken as written by a core from its fill on, so memory
holds old data until the writeback lands, and every eviction writes back.

================  ==================================================================================================
check             invariants and assertions
================  ==================================================================================================
ownership         A translation names a valid frame whose reverse map holds the page's PTE and the page that
                  software mapped. A translation is covered by a residence bit or by a set in flight. No two frames
                  hold one page. A second block never reads a frame number of this block.
data              A translation names a copy that holds the latest data.
order             An unlocked PTE in memory holds software's mapping. The PTE-cache entry of an unlocked PTE equals
                  the PTE in memory.
unexpected        A response without a miss or for a held translation, a second shootdown before the
                  acknowledgment, an acknowledgment with no shootdown, a channel overflow, a frame freed with a
                  residence bit, and a translation left after evict-page.
deadlock          After a ghost rule stops the cores and software from starting new work, no reachable state is
                  stuck short of the idle block.
================  ==================================================================================================

Waits (a lookup on a locked frame, a walk response behind a lock) are rules that stay disabled until the lock is
released, so that no replay loop can hide a stuck state from the deadlock check.

The model has 2 cores, 2 frames, 2 miss-table entries, 2 virtual pages (1 in the software and root runs), 3 PTEs
(pages 0 and 1 of table 0 and page 0 of table 1), 4 physical pages, response channels 3 deep and a clear queue 1
deep. Cores, frames and miss-table entries are scalarsets, so symmetric states are stored once.

Runs of the adopted rules, from ``make model`` with 4 threads:

====================  ==============================================================  =========  =======
run                   scope                                                           states     seconds
====================  ==============================================================  =========  =======
messages-residence    2 pages, cores drop translations, no PTE-cache replacement      5,882,245  163.7
messages-walks        2 pages, ways replaced at lookups, no drops                     464,559    8.2
messages-software     1 page, drops, replacement, PTE changes by software             300,744    4.2
messages-root         1 page, drops, replacement, one context-root write              1,921,783  31.0
messages-foreign      2 pages, a second block walks the PTE of page 1                 9,956      0.3
====================  ==============================================================  =========  =======

The message model leaves out:

* cycle timing, which is the pipeline model's;
* the reverse-map cache, since each frame's entry and residence bits are always present;
* faults, page-table errors, write permission and the dirty bit, and NC pages outside the foreign run;
* the upper walk levels, since a walk is one leaf read whose address is known when the walk starts;
* the order of the free queue, since the evictor may take any valid frame at any time, which covers the hand order
  and forced evictions;
* the two overlapping evictions of the specification, since one eviction runs at a time;
* a second write to a page in the memory stop, since a second writeback waits for the first;
* PTE changes other than to PTE 0, and a PTE read and write by software in separate steps (one step favours the
  rules that let software write directly);
* more than one reuse of the slot;
* the combinations that are too large to run: translation drops with PTE-cache replacement at two pages, and PTE
  changes with a root write.

Pipeline model
--------------

The model is one rule, the clock. Each firing is one ``core_clk`` cycle, and its parameters are the inputs of that
cycle. These are at most one miss at stage 2 and one other input, which is a leaf read, a walk response or one
slower event. The slower events are: the evictor takes a frame, a core acknowledges, a fill or a writeback ends, a
core drops a translation, the root is written, a reverse-map bank is busy with other traffic, and a walk of a page
outside the model fills the set. Every register is computed from the values at the start of the cycle.

===================  ===============================================================================================
register or table    behaviour in a cycle
===================  ===============================================================================================
stage 2              The miss is compared with both entries, merged into one that takes waiters or given a free
                     one. Its notice goes to the clear queue.
stage 3              An entry waiting for a lookup is indexed, unless a tag-SRAM job holds the port.
stage 4              Tags are compared and a way selected on the set as it was at the start of the cycle.
stage 5              Stale check, flag decode and lock check by frame. The result goes to the entry (done, walk, or
                     back to stage 3).
stage 6              Each port answers one done entry. The response and a residence set are registered.
walk response        Stale, PU and lock-by-address checks, then an answer, a replay or an allocation.
tag-SRAM jobs        The sweep of a root write, an eviction's update, an allocation's fill, a walk's fill and the
                     fill of an outside page. Each holds the port for a read cycle and a write cycle, and a lookup
                     cycle follows each job.
residence set        Bank read, then flip-flop write. One read serves the sets of one frame.
clear                One-entry queue, a bank read in a cycle that no set uses, then the flip-flop write.
evictor              Lock, PU write a cycle later, wait for answers, read bits, shootdown, writeback, final PTE,
                     PTE-cache update, unlock.
===================  ===============================================================================================

The keys are ``{slot 0, page 0}``, ``{slot 1, page 0}`` and ``{slot 0, page 1}``, all in one set of two ways. Slot 0
can be reused once, which gives page 0 of slot 0 a second PTE. A fill of an outside page writes a valid way that no
key matches. There are 2 frames, one in each reverse-map bank, and 2 miss-table entries.

The model checks the ownership invariants of the message model, the PTE-cache invariants (a way equals the PTE in
memory unless that PTE is locked, and no two ways hold one key), and the unexpected-response assertions. For DR-1 it
asserts that no answer leaves and no residence set lands for a frame whose bits the evictor has read, and that when
the evictor reads the bits, every core that holds the frame or has an answer naming it on the way has its bit set. A
liveness property states that the pipeline can always drain to no busy entry, job, lock or clear.

Runs of the adopted rules, from ``make model`` with 4 threads (the times include the drain check):

================  ====================================================================  =========  =======
run               scope                                                                 states     seconds
================  ====================================================================  =========  =======
pipeline-hits     1 core, keys 0 and 1, drops (DR-1, R2-4)                              101,157    16.4
pipeline-stale    2 cores, key 0, drops, outside fills replace ways (DR-2)              123,970    27.2
pipeline-fills    1 core, 3 keys, drops, no drain check (DR-4)                          1,078,170  47.8
pipeline-reuse    1 core, keys 0 and 1, slot 0 reused (R2-1)                            288,510    51.3
================  ====================================================================  =========  =======

The message runs take 207 s of checking and the pipeline runs 143 s. ``make model`` took 6 min 45 s in all, because
it also compiles nine verifiers (about 17 s each, four at a time). A run whose model has not changed keeps its
verifier.

The pipeline model leaves out:

* stages 0 and 1 (port register and arbitration), since a miss appears at stage 2;
* two slower events in one cycle, although a miss and one other input can meet, and every event meets every
  pipeline stage;
* the times of fills and writebacks, which are arbitrary, and the mover;
* the reverse-map engine (fetches and write-backs of entries), whose bank traffic is the bank-busy event;
* shootdown messages, since an acknowledgment event drops the core's translations of the frame;
* NC pages and faults;
* walk ends that pass stages 3 to 5 as in the specification, since walk responses are checked in a stage of their
  own (the evictor's wait covers them through the done entries);
* the drain check at the size of the fills run, which takes too long there.

Counterexamples
---------------

The plan's rules fail in R2-1, R2-3, R2-4 and R2-5, and the system rule of DR-5 fails in R2-2, as the second review
found. The runs below show each of them, and show that the DR fixes are needed. The models found nine more faults,
marked PM. Each line below is a step of the shortest trace. ``F0`` and ``F1`` are frames, ``V0`` and ``V1`` pages.

**DR-1, eviction during a hit** (``pipeline-dr1-no-wait``, 15 cycles). Core 0's miss on V0 allocates F0. In the cycle
in which stage 6 answers core 0 with F0, the evictor locks F0. One cycle later it writes PU while the residence set
reads its bank. In the next cycle the evictor reads the bits without waiting, and the set writes its flip-flop in that
same cycle. The bit reads clear while core 0 holds F0, and F0 would be freed without a shootdown.

**DR-2, eviction during a leaf read** (``messages-dr2-no-stale-mark``, 19 steps, and ``pipeline-dr2-no-stale-mark``,
33 cycles).

#. Core 1's miss on V0 allocates F1, and core 1 holds V0 to F1.
#. Core 0 misses on V0. Its way has been replaced, so it walks and reads ``{VC, F1}``.
#. The evictor locks F1, sets PU, shoots down core 1, writes back, restores the PPN in the PTE and frees F1.
#. Core 0's walk response passes the lock check, since no lock is held now, and fills the PTE cache with
   ``{VC, F1}``, a free frame. In the pipeline trace the answer reaches core 0.

**DR-4, one-cycle fill** (``pipeline-dr4-one-cycle-fill``, 22 cycles).

#. The allocation of key 0 fills way 0. The lookup of key 1 reads the tag word ``{key 0, invalid}``.
#. Key 0's frame is evicted and its way invalidated. Key 1 allocates F1.
#. Key 1's fill writes the tag word from its copy, ``{key 0, key 1}``. Way 0 again says key 0, over ``{VC, F0}``,
   a free frame.

**R2-1, update by tag after a slot is reused** (``messages-case1-update-by-tag``, 15 steps, and
``pipeline-case1-update-by-tag``, 30 cycles), with the plan's update, which writes the physical PTE into the way.

#. Slot 0's process A allocates F0 for V0, and the slot is reused by process B.
#. B's miss on V0 walks B's table and allocates F1. The way ``{slot 0, V0}`` holds ``{VC, F1}``.
#. The evictor takes F0, A's page. Its update matches ``{slot 0, V0}`` and writes A's PTE (PPN 0) over B's way.

The same tag match on an allocation's update is worse (``messages-case1-allocation-update-by-tag``, 19 steps). A's
allocation completes after the root write and writes ``{VC, F1}`` into B's way, and B's next miss on V0 is answered
with A's frame.

**R2-2, one PTE walked by two blocks** (``messages-case2-shared-pte-cacheable``, 7 steps). Core 1 allocates F0 for
V1. The second block walks the same PTE and reads F0, which is another page's frame number in its own cache.

**R2-3, PTE change without the evict-page command** (``messages-case3-cached-pte-changed``, 11 steps, and
``messages-case3-no-evict-page``, 8 steps).

#. Core 1's miss on V0 allocates F0, and the entry is done.
#. Software writes V0's PTE to page 3. Its invalidate has not been written yet.
#. Core 0 misses on V0, merges into the done entry and is answered F0, which holds the old page.

The second run shows the other half. Software writes the PTE while an allocation holds the lock, and the
allocation's PU write and final write restore the old page. The reverse map of F0 still names the old page, so its
eviction would also write the old page back and restore its mapping, as R2-3 states.

**R2-4, clear after a newer set** (``messages-case4-clear-after-set``, 15 steps, and
``pipeline-case4-clear-after-set``, 24 cycles). A core holds V0 to F0 and drops it. Its next miss, again on V0,
carries the notice for F0, and the clear waits (in the pipeline trace the bank is busy for four cycles). The miss
hits and is answered F0, the set lands, and then the old clear writes 0. The core holds F0 with its bit clear.

**R2-5, refill before the writeback lands** (``messages-case5-refill-before-writeback``, 23 steps). F1, which holds
V0, is evicted, and its writeback waits in the stop. Core 0's miss on V0 allocates F0, whose fill reads memory ahead
of the write, and core 0 reads old data.

**PM-1, change of a PTE with VC clear** (``messages-evict-page-only-when-cached``, 8 steps). Software uses the
command only when it reads VC set. Core 1's miss on V0 walks, reads PPN 0 and takes the lock. Software reads the PTE
(VC clear, and PU not yet written) and writes page 3. The allocation's PU write and its final write ``{VC, F0}``, with
F0 filled from page 0, overwrite the change.

**PM-2, leaf read issued under a lock** (``messages-leaf-read-under-lock``, 19 steps). Core 1 holds V0 to F1. The
evictor locks F1 and marks the walks of V0 stale. Core 0's miss on V0 walks after the marking and before the PU
write, so its leaf read returns ``{VC, F1}`` without a mark. The eviction completes, and the response passes the lock
check and fills the PTE cache with F1, which is free.

**PM-3, root write that keeps the slot's ways** (``messages-root-write-keeps-ways``, 11 steps, and
``pipeline-root-write-keeps-ways``, 21 cycles). A allocates F0 for V0, and the way ``{slot 0, V0}`` holds
``{VC, F0}``. The root write marks walks and entries but leaves the way. B's first miss on V0 hits it and is
answered with A's frame.

**PM-4, fill by a stale allocation** (``messages-stale-allocation-fills``, 11 steps, and
``pipeline-stale-allocation-fills``, 27 cycles). A's allocation of V0 is in progress when the root is written, and
its entry is marked stale. The allocation completes and fills ``{slot 0, V0}`` with ``{VC, F0}``. B's next miss on V0
is answered from that way.

**PM-5, walk fill after the allocation's update** (``pipeline-walk-fill-after-update``, 17 cycles), with the plan's
arrangement, in which a walk fills the PTE that it read and the allocation then updates the way. Two walks read a
PPN and start allocations, and each queues a fill. The second allocation ends first and its update finds no way.
The second walk's fill then writes PPN 1 after the unlock, over a PTE that is now ``{VC, F1}``.

**PM-6, unsent notice across a shootdown** (``messages-notice-kept-after-shootdown``, 28 steps), with the notice
rules of the specification.

#. Core 1 misses on V0 and on V1, and V1 waits for a frame. V0 gets F1, and core 1 drops it without sending the
   notice yet.
#. The evictor shoots F1 down. Core 1 acknowledges and keeps the notice.
#. F1 is refilled with V1 and core 1 is answered F1. Before core 1 takes that response, its next miss leaves with
   the old notice for F1.
#. The set lands, and the clear from the old notice then clears the bit while core 1 holds V1 to F1.

**PM-7, notice sent before the acknowledgment** (``messages-notice-sent-before-ack``, 28 steps), with neither of the
block's two rules that void a notice on its way. Core 1's miss with the notice for F1 waits at the port while F1 is
shot down, acknowledged, refilled with V1 and answered to core 1. The miss is taken after that, and its clear undoes
the new set.

**PM-8, notice on a later miss** (``messages-notice-on-a-later-miss``, 27 steps). Core 1 drops V0 (F1) and V1 (F0),
so two notices wait. Its miss on V0 carries the notice for F0 and is answered F1. The notice for F1 leaves on the
following miss, after that answer, and clears the bit.

**PM-9, evict-page by frame** (``messages-evict-page-by-frame``, 27 steps). Software reads ``{VC, F0}`` for V0 and
writes the command naming F0. Before it arrives, the evictor evicts F0 and a new miss on V0 starts to refill F0. The
command finds no page in F0, so software changes the PTE directly while the refill holds the lock, and the refill's
final write restores the old page.

**Drain checks** (``messages-evictor-waits-for-page``, a deadlock after 14 steps, and
``pipeline-evictor-waits-for-page``, liveness violated after 38 cycles). An evictor that waits for every miss-table
entry of its page, and not only for answers, waits for a miss that itself waits for the evictor's lock. Both drain
checks catch it.

Decisions
---------

These are the rules that the models hold, which the specification must state. Where the specification differs
today, the difference is named.

#. A lock is keyed by frame and by PTE address. An allocation or an eviction takes the lock first, then writes PU,
   and clears PU with the final PTE write. The evictor waits only for answers that name its frame (stage 5, done
   entries, the residence-set pipeline), never for other entries of the page.
#. A leaf read issued while its PTE address is locked makes its walk stale (PM-2). The specification marks a walk
   only when the lock is taken, and must also check the lock table when the leaf read is issued. Its evictor writes
   PU only after the shootdown, which makes the window longer.
#. The PTE cache holds only final PTEs (VC, or NC). A hit on a cacheable PTE with VC clear therefore cannot occur,
   and would be handled as a miss, because only a walk gives the PTE address that an allocation needs.
#. The walk that starts an allocation fills nothing. The allocation fills its final PTE after the final PTE write
   and before the unlock (PM-5). An allocation whose entry was marked stale fills nothing (PM-4). The specification's
   allocator fills in either case and must check the stale flag.
#. An eviction invalidates each way whose VPN matches and whose PTE names its frame, in any slot (R2-1), and unlocks
   after that write.
#. A root write removes the slot's ways from the PTE cache before its AHB write completes, and the cores of the slot
   miss on the new root only after that (PM-3). The specification only marks walks and entries. It must also sweep
   the slot's ways, or software must follow every root write with INV_COMMAND 2.
#. A stale done entry still answers the waiters that it has. A miss that matches a stale entry, or a done entry whose
   frame is locked, is not merged. The models give it a new entry and the specification holds it at the port, and
   both drain.
#. A walk response behind a lock waits for the unlock and is then looked up again. A stage-5 hit on a locked frame
   goes back to stage 3.
#. The tag SRAM serves its jobs before lookups and gives a lookup cycle after each job. A miss allocated at stage 2
   waits in its entry for stage 3, so no job holds stage 2. A walk fill still queued when its key is marked stale is
   dropped.
#. A residence set cancels every older clear of its core and frame, whether queued, in its tag check or arriving in
   the set's cycle (R2-4). A clear waits while its bank serves a set or other reverse-map traffic.
#. On the core's side, a miss carries at most one notice and the core drops the others (PM-8). A core also drops an
   unsent notice for a frame when a shootdown of that frame arrives (PM-6). The interface does not state this second
   rule yet, and states the first only as "its next miss".
#. On the block's side, taking a core's acknowledgment of F, or answering that core with F, voids that core's notice
   for F on its way (PM-7). With the core's rules above either one is enough, and the specification has both.
#. A response to a discarded miss still sets the residence bit, which stays set until the frame is shot down.
#. Software locks a PTE before it changes it, whether VC is set or not (PM-1). The command names the PTE (its
   ``{slot, vpn}`` and address), not a frame (PM-9). The block waits until no lock is held on that PTE, locks it,
   evicts its frame if VC is set, and keeps the lock until the invalidate of the same key releases it. The
   specification's INV_COMMAND 3 takes a frame, and lets VC-clear PTEs change without it. Both must change.
#. The system rules stay as the specification states them. A PTE reachable from two blocks is NC, and a process's
   pages are evicted before it moves cluster (R2-2). The memory stop orders every later access to a page behind
   earlier writes to it (R2-5).

Bench tests
-----------

Each counterexample calls for a directed test at the ports. A small ``FRAME_COUNT`` makes evictions quick.

* DR-1: core 0 hits page A in frame F every cycle while misses of cores 1 to 3 force F's eviction, and every core
  answered F since its last ``sd_ack`` gets ``sd_req_valid`` for F before F is refilled with another page.
* DR-1, merge: core 1's miss on A merges into a done entry in the cycle in which the evictor locks F, and is either
  answered F and shot down, or answered a new frame after the eviction.
* DR-2: the leaf ``pt_rsp`` of core 0's walk of cached page A is held until A's eviction has written its PTE back,
  after which no ``miss_rsp`` names A's old frame and the next miss on A walks again.
* DR-2, invalidate: a leaf ``pt_rsp`` held across INV_COMMAND 1 for its key makes the walk repeat after the command
  completes, and the PTE cache then holds the new PTE.
* PM-2: the level-2 response of a walk of page A arrives just after A's allocation takes its lock, its leaf response
  is held until the allocation has finished, and A gets exactly one fill and one frame.
* DR-4: walks of pages X and Y in a set whose ways hold P and Q return in both orders, with an eviction of P between
  a lookup and its fill, and P, Q, X and Y are each answered with their own PTE afterwards.
* PM-5: two misses on pages of one set allocate at once, and a later miss on each from another core is answered
  from the PTE cache (HITS counts it and no ``pt_req`` follows) with its frame.
* R2-1: slot 0's page V is cached in F, ROOT_HI[0] moves slot 0 to a new table, the new process's V is cached in G,
  F is then evicted, and the next miss on V in slot 0 is answered G from the PTE cache.
* PM-3: slot 0's page V is cached in F, ROOT_HI[0] moves slot 0 to a table that maps V to another PPN, and the next
  miss on V reads the new table on ``pt_req`` and is never answered F.
* PM-4: the fill of slot 0's page V is held (``mem_in`` beats) while ROOT_HI[0] is written, and a miss on V after
  the write completes walks the new table.
* R2-2 and R2-5 are system rules. The bench's page tables mark shared PTEs NC, and its memory stop delays writes and
  orders later accesses of a page behind them, so that a refill right after a writeback returns the written data.
* R2-3: the PTE of a cached page is changed by the evict-page sequence while misses on it arrive, the frame is
  written back to the old PPN, the PTE reads ``VC=0, PU=1``, and the misses wait for the release and then walk the
  new PTE.
* PM-1: the PTE lock is issued for a page with VC clear while a miss on it is allocating, the command waits for the
  allocation and evicts the new frame, and the PTE that software then writes survives.
* PM-9: page V's frame F is read, the evictor evicts F and refills it with page W, V is then locked, and W stays
  mapped in its frame while V's PTE stays locked until V's release.
* R2-4: core 0 drops F and sends its notice on a miss that hits F again while F's bank is kept busy, and a later
  eviction of F sends ``sd_req_valid`` to core 0.
* PM-6: core 0 drops its entry for F and takes a shootdown of F before its next miss, F is refilled and answered to
  core 0, core 0's next miss carries no notice for F, and a later eviction of F shoots core 0 down.
* PM-7: core 0 presents a miss with a notice for F while the miss table is full, F is shot down, acknowledged,
  refilled and answered to core 0 before the miss is taken, and a later eviction of F shoots core 0 down.
* PM-8: core 0 replaces two entries before its next miss, only one notice leaves, and a later eviction of the other
  frame shoots core 0 down.
* Drain: a miss on page A arrives while A's frame is being evicted with a shootdown outstanding, the eviction
  completes after ``sd_ack``, and the miss is answered with a new frame.
