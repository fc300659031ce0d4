Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who got only the requirements and the
plan. Each worked concrete cases through it and reported only faults that it could show. A second review of the plan
added six cases (R2-1 to R2-6), the protocol models added PM-1 to PM-9, and directed cases at the ports of the
laid-out design added PD-1 to PD-11. The table keeps each finding, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An eviction reads frame F's residence bits while a hit naming F is between the lock check and the response,
       so F is reused without a shootdown and the core reads another page. A merge into a done entry has no lock
       check at all.
     - high
     - Locks are keyed by frame on the hit path and by PTE address on walk responses. After locking F the evictor
       drains walker stages 5 and 6, done entries and the residence-set pipeline before it reads the bits. A done
       entry whose frame is locked takes no new waiters.
     - ``+test=evict_race`` (cases ``dr1``, ``dr1_merge`` and ``drain``); protocol model ``pipeline.m``
   * - DR-2
     - A walk whose leaf read is outstanding while an eviction or an invalidate changes the PTE fills the PTE cache
       with the old mapping and answers with a reused frame.
     - high
     - Each walk keeps its key and leaf address. A new lock, invalidate or root write that matches marks the walk
       and the entries of that key stale. A stale walk fills nothing and its misses are walked again. The AHB write
       completes only after the marking.
     - ``+test=stale`` (cases ``stale`` and ``dr2_invalidate``); protocol model ``messages.m``
   * - DR-3
     - Residence sets and clears as read-modify-writes of the reverse-map SRAM need four bank cycles a miss against
       two.
     - high
     - Residence bits in flip-flops. A set needs one tag-check read and is never dropped. A clear waits for a free
       bank cycle and is dropped (and counted) only on a full queue.
     - ``+test=hits`` (``FIGURE hit_cycles``)
   * - DR-4
     - Two walks in one PTE-cache set each write the tag word from their own stale copy, so one way ends with the
       wrong tag over the other's PTE.
     - high
     - A fill or invalidate reads the set and then writes both ways, with lookups to the set held in between.
     - ``+test=ptecache``
   * - DR-5
     - Two PTEs that map one physical page get two frames.
     - high
     - System rule: software marks such a page NC. Stated in the specification and the integration notes.
     - none in hardware, since the block cannot see the case; the bench's page tables keep the rule
   * - DR-6
     - A core-domain reset alone leaves page-table responses, fill beats, credits and acknowledgments in flight on
       ports that have no ready.
     - high
     - The cores, the memory stop and the page-table path share the core-domain reset. While in reset the block
       drives every valid, ready and credit low and ignores every input. Only the fabric domain resets alone.
     - ``+test=resets``
   * - DR-7
     - An uncorrectable beat is re-encoded on the way out and the error becomes silent.
     - high
     - Poison flags beside the ring. A poisoned lane leaves with check bits 0 and 1 inverted (see R2-6), is logged
       and raises ``fab_irq``.
     - ``+test=ecc``
   * - DR-8
     - A forced eviction cannot name the page it shoots down, because the reverse-map word has no room for the
       full VPN.
     - high
     - Shootdowns name the frame. The SRAM word holds PPN, PTE address, slot, VPN bits 35 to 9, tag and valid.
     - ``+test=forced``
   * - DR-9
     - PTE-cache fills come once a walk, so a walk-heavy stream spends up to half the lookup cycles on fills.
     - high
     - Two lookup cycles are budgeted for each fill. The walker takes a miss every cycle while hits need no fill.
     - ``+test=rates`` (walk acceptance printed as ``FIGURE walk_accepts_per_kcycle``)
   * - DR-10
     - Reverse-map conflicts put a hit stream onto the page-table port.
     - high
     - Frames are allocated in hand order. A set whose entry holds another frame replaces the entry first.
       Partial fix: the rate with scattered frames is measured.
     - ``+test=rates`` (``FIGURE scattered_hit_cycles``, 14,158 against 1,024 in order in R16's function check;
       13,796 in R03)
   * - DR-11
     - Macro pins face east or west only, so the planned bands cannot face their logic, and SRAM inputs need hold
       buffers with no HB cells on the list.
     - medium
     - Macros mirrored in pairs so that two pin edges face one channel, with room for hold buffers.
     - floorplan run record in ``runs/``; ``scripts/check_floorplan.py`` (macro orientation)
   * - DR-12
     - The hit-stream figure asked for more pages than the PTE cache holds.
     - medium
     - Each port cycles through 64 pages of its own, 512 in all.
     - ``+test=hits``
   * - R2-1
     - After a slot is reused, an eviction's PTE-cache update matches ``{slot, vpn}`` and overwrites the new
       process's entry, or misses the old process's entry under its new slot.
     - high
     - The eviction's update ignores the slot and invalidates each way whose VPN matches and whose PTE has VC set
       and names the evicted frame.
     - ``+test=stale`` (slot reuse in both directions)
   * - R2-2
     - A process with threads in two clusters has one PTE walked by two blocks, and a frame number of one block is
       used in the other.
     - high
     - System rule: such pages are NC, and a process's cached pages are evicted before it moves cluster.
     - none in hardware; integration notes
   * - R2-3
     - Software changes the PTE of a cached page, and the stale reverse-map entry later writes the old frame back
       over the new owner and restores the old mapping.
     - high
     - PTE-lock command (INV_COMMAND 3), which writes back and frees the frame and keeps the PTE locked until
       INV_COMMAND 4 (first by frame, now by PTE, see PM-1).
     - ``+test=stale`` (write-back and release), ``+test=regs`` (command registers, release by slot)
   * - R2-4
     - A queued residence clear erases a newer residence set, so the frame is evicted without a shootdown.
     - high
     - A set cancels every older clear for the same frame and core, queued or in its tag check.
     - ``+test=forced`` (12 trials, and a notice still waiting at the port)
   * - R2-5
     - A refill reads a page before its writeback has reached memory.
     - high
     - System rule: the memory stop orders later reads and writes of a page behind earlier writes to it. The
       bench's stop delays writes and keeps that rule.
     - ``+test=stale``, ``+test=workload`` (the stop delays writes)
   * - R2-6
     - A fixed check pattern on a poisoned lane decodes as good or correctable for about 29% of data words.
     - high
     - Encode normally, then invert check bits 0 and 1, which always decodes as uncorrectable.
     - ``+test=ecc`` (several data words); ``model/secded.py --self-test``
   * - PM-1
     - The evict-page command named a frame, so it covered only a PTE that was cached when software read it. A PTE
       that software changed while the block was starting a fill on it (VC clear, PU about to be set) was
       overwritten by the fill's PU write and final write, which write back the entry as read. Found by the message
       model (``messages-evict-page-only-when-cached``).
     - high
     - PTE-lock command (INV_COMMAND 3 with LOCK_PTE), keyed by ``{slot, vpn}`` and PTE address, for every PTE change.
       It waits for a fill in flight, evicts the frame if VC is set and holds the lock until INV_COMMAND 4.
     - ``+test=stale +case=pm1``
   * - PM-2
     - A leaf read issued after an eviction's lock broadcast and before its PU write returns the old PTE unmarked,
       and its response passes the lock check after the unlock and caches a free frame (``messages-leaf-read-under-lock``).
     - high
     - The lock table is checked when a leaf read is issued, and a walk issued under a lock is stale.
     - ``+test=ptecache +case=pm2``
   * - PM-3
     - A root write marked walks and entries but left the slot's PTE-cache ways, so the slot's next process hit its
       predecessor's frame (``messages-root-write-keeps-ways``).
     - high
     - A root write sweeps the slot's ways out of the PTE cache before its AHB write completes.
     - ``+test=stale +case=pm3``
   * - PM-4
     - An allocation whose entry was marked stale by a root write filled the PTE cache with the old process's PTE
       (``messages-stale-allocation-fills``).
     - high
     - A fill whose entry is stale in the cycle of its tag write fills nothing (also RV-3).
     - ``+test=stale +case=pm4``
   * - PM-5
     - With a walk fill followed by the allocation's update, the walk's fill could land after the unlock over the
       final PTE (``pipeline-walk-fill-after-update``).
     - high
     - The walk that starts an allocation fills nothing, and the allocation fills the final PTE between the final
       write and the unlock.
     - ``+test=ptecache +case=pm5``
   * - PM-6
     - A core kept an unsent notice across a shootdown of its frame, sent it after the frame's refill had been
       answered to it, and cleared the new residence bit (``messages-notice-kept-after-shootdown``).
     - high
     - Core rule: a shootdown of a frame drops the core's unsent notice for it. The block also voids a notice in
       its port registers when it takes that core's acknowledgment.
     - ``+test=forced +case=pm6``
   * - PM-7
     - A miss with a notice waited at the port while its frame was shot down, refilled and answered to the same core,
       and its clear undid the new set (``messages-notice-sent-before-ack``).
     - high
     - The block voids a core's notice on its way when it takes that core's acknowledgment of the frame or answers
       that core with the frame.
     - ``+test=forced +case=pm7``
   * - PM-8
     - Two notices waited at a core, and the second left on a later miss after a response naming its frame
       (``messages-notice-on-a-later-miss``).
     - high
     - Core rule: a miss carries at most one notice and the core drops the others.
     - ``+test=forced +case=pm8``
   * - PM-9
     - Software read a frame from a PTE, the evictor evicted and refilled that frame with another page, and the
       evict-page command by frame then found no page, so the PTE changed under a refill (``messages-evict-page-by-frame``).
     - high
     - The PTE-lock command names the PTE, not a frame, and reads the PTE under the lock.
     - ``+test=stale +case=pm9``

The PTE-lock change was reviewed in the same way, from the requirements and the changed specification alone. Its
findings, RV-1 to RV-19, are below with the amendment that the specification now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - A walk hands a VC-clear PTE to a fill that waits for a frame. The PTE lock finds no lock on the PTE, software
       changes it and releases, and the fill then writes the PTE back as it was read.
     - high
     - A fill's lock request waits while its PTE address is locked, and the fill gives up (frame returned, entry
       replayed) if its entry was marked stale or a lock on its PTE was broadcast since the hand-over.
     - ``+test=stale +case=rv1``
   * - RV-2
     - Two slots share a root, two walks of one PTE under two keys both start fills, and one page gets two frames.
     - high
     - System rule: a cacheable PTE is reachable from exactly one key. The RV-1 check also gives up the second fill.
     - system rule; ``+test=stale +case=rv1``
   * - RV-3
     - A fill waiting for a frame when ROOT_HI is written was not "marked since step 2" and cached the old process's
       PTE after the sweep.
     - high
     - The stale check is made in the cycle of the fill's tag write, whenever the entry was marked.
     - ``+test=stale +case=pm4``
   * - RV-4
     - Lock and release with no change, as the migration rule asks, left PU set, so every later miss on the page
       replayed for ever.
     - high
     - The command's eviction writes PU clear. The lock table alone holds the misses until the release.
     - ``+test=stale +case=stale``
   * - RV-5
     - Each command's eviction pushed its frame regardless of the water marks, and after about 200 commands the push
       met a full queue and hung. A high mark of 260 did so after one.
     - high
     - The command marks its frame invalid in the reverse map and the hand pushes it later. The high mark is at most
       256, which leaves room for the frames that failed fills return.
     - ``+test=evict_race +case=rv5``
   * - RV-6
     - The held PTE lock matched address bits 19:0 only, so an unrelated page waited until the release, and the core
       that must release could be the one waiting.
     - high
     - The lock table's address queries compare all 45 bits. The broadcast marking of walks stays at 20 bits, where a
       false match costs one replay.
     - ``+test=stale +case=rv6``
   * - RV-7
     - The command's eviction had no lock of its own, so the drain and the shootdown named the evictor's previous
       frame.
     - high
     - The command's eviction takes its own ``{F, a}`` lock, which passes the command's lock on ``a``.
     - ``+test=stale +case=pm1``
   * - RV-8
     - A page-table error during the command did not show in COMMAND_STATUS, and software remapped a live frame.
     - high
     - COMMAND_STATUS bit 3; the lock is kept and software releases it without changing the PTE.
     - ``+test=regs +case=rv8``
   * - RV-9
     - An eviction wrote the PPN into a PTE that no longer named its frame (a frame left by a failed fill, after
       software had remapped the page).
     - high
     - Eviction step 4 writes the PTE only if it names the frame with VC set, or is the failed fill's PU state.
     - ``+test=stale +case=rv9``
   * - RV-10
     - PU left set by a page-table error holds misses with no bounded recovery.
     - high
     - Stated in the interface: the misses wait until the frame is evicted or software rewrites the PTE under the
       lock. No hardware recovery.
     - none; interface
   * - RV-11
     - A walk end that needs a frame with all four fill slots busy could hold stage 5, which the fills need for their
       PTE-cache fill.
     - high
     - Such a walk end is replayed and waits for its turn at the allocator, which comes when the register is empty.
     - ``+test=ptecache +case=rv11``
   * - RV-12
     - With four frames or fewer, all being filled, the forced sweep stopped the hand for ever.
     - high
     - The hand also restarts when a fill installs a frame.
     - ``+test=forced +case=rv12``
   * - RV-13
     - A core-domain reset in traffic leaves PTEs with VC or PU set and the reverse map out of date, with no stated
       outcome.
     - high
     - Stated in the interface: nothing is written back, and software rewrites the PTEs and clears the reverse map
       before ENABLE. Dirty frames are lost.
     - none; interface
   * - RV-14
     - An NC PTE reachable from two keys kept the other key's old PPN in the PTE cache after a change under the lock.
     - high
     - System rule: software invalidates each key of such a PTE.
     - none; system rule
   * - RV-15
     - Hits on frames that share a reverse-map entry cost a replacement each, so "one miss every cycle" fails.
     - medium
     - The interface qualifies the claim (same cause as DR-10).
     - ``+test=rates`` (DR-10 figure)
   * - RV-16
     - Command 4 while the command was busy, or a new key written while it waited, had no defined outcome.
     - medium
     - The key and address are taken at the write. Command 4 while busy does only what command 1 does.
     - ``+test=regs +case=rv16``
   * - RV-17
     - An acknowledgment in the cycle of the shootdown pulse was not counted, and the interface did not say so.
     - medium
     - Stated in the interface. The engine's skip was one cycle early until PD-1.
     - ``+test=forced +case=sd_ack_pulse``
   * - RV-18
     - The two documents disagreed on COMMAND_STATUS bits and on the eviction condition.
     - low
     - One definition of each bit, and one condition, in both.
     - ``+test=regs +case=rv16``
   * - RV-19
     - The AHB wait of a root write or INV_COMMAND 2 was given as 8 to 12 cycles, against about 270, and a removed
       command was still named.
     - low
     - Corrected.
     - none; documents
   * - PD-1
     - A core that holds ``sd_ack`` high while it has nothing outstanding has its acknowledgment in the pulse cycle
       counted, because the acknowledgment register lags the port by one cycle. The eviction writes PU and frees
       the frame 2,000 cycles before the real acknowledgment.
     - high
     - The engine counts the register from the second cycle after the pulse, for the mask and for
       ``shootdown_ack``.
     - ``+test=forced +case=sd_ack_pulse``
   * - PD-2
     - After a fabric reset during a ROOT_HI write's wait states, the next core-register access is ended by the
       abandoned access's acknowledgment: a write is lost, a read returns old data.
     - high
     - A request that falls before it is acknowledged was abandoned. The core side completes its action without an
       acknowledgment, and the next request waits for it.
     - ``+test=forced +case=fabric_reset_crossing``
   * - PD-3
     - Walk ends waiting for the allocator's request register, and ports waiting for a free miss-table entry, were
       served in no order, so one miss waited 13,347 cycles while later misses were answered.
     - high
     - Walk ends wait in a ring in the order of their first wait, and waiting ports in an age matrix, so a miss
       needing a frame waits for at most ``MISS_ENTRIES + 8`` fill completions (Allocation order).
     - ``+test=forced +case=miss_starvation``
   * - PD-4
     - A low water mark of 0 never started the evictor, so with an empty queue no miss needing a frame was
       answered.
     - high
     - The evictor also starts on an empty queue.
     - ``+test=forced +case=low_mark_zero``
   * - PD-5
     - With a stop at the stated latencies (reads 120 cycles, credits 26 cycles), fills paired with writebacks took
       139 cycles a page, because each writeback reached the mover only after the back end's last steps.
     - high
     - A waiting stage between the front end and the back end asks the mover for the next writeback while the back
       end is busy.
     - ``+test=workload`` (``page_cycles``), ``+test=forced +case=page_rate_writebacks``
   * - PD-6
     - A reverse-map write-back answered with ``pt_rsp_err`` was not looked at, and the cached entry was replaced,
       losing residence bits, so a later eviction shot down fewer cores than held the frame.
     - high
     - The engine writes the slot only after every access of the replacement is answered, and starts again on an
       error.
     - ``+test=forced +case=rmap_writeback_error``
   * - PD-7
     - An eviction whose final PTE write failed after taking effect skipped the PTE-cache update, so misses were
       answered with the freed frame.
     - high
     - The PTE-cache ways naming the frame are invalidated after a failed final write too.
     - ``+test=forced +case=final_write_error``
   * - PD-8
     - After an eviction's final PTE write failed and took effect, its frame stayed valid for the page while the PTE
       named no frame. A fill of the page into another frame then wrote PU, and the frame's next eviction took that
       PU for its own failed fill and wrote its final PTE over the fill's, so the stores made through the new frame
       were lost at its eviction.
     - high
     - An eviction's lock request also waits while a fill holds its PTE address, so step 4 reads the PTE only
       between fills of the page (Eviction, Ordering unit).
     - ``+test=forced +case=final_error_refill``
   * - PD-9
     - The miss arbiter's pointer moved also on the grant of the oldest waiting port, so the ports just after it
       took every other grant, a port further round was never dropped and did not start its wait, and misses
       waited for up to 27 fill completions (bound 24 at 16 entries).
     - medium
     - The pointer moves only on round-robin grants (Hit path). A fill that gives up after a software command marks
       its entry stale is named among the bound's exceptions (Allocation order).
     - ``+test=forced +case=allocation_bound``
   * - PD-10
     - An eviction wrote its page back, and its final PTE write failed after taking effect, so the frame stayed
       valid and dirty while the PTE named no frame. The page was then filled into another frame, stored through it
       and evicted. A later fill of the page had its PU write fail after taking effect, leaving PU set with VC clear.
       The old frame's next eviction took that PTE for its own failed fill and wrote its old data back over the
       page, so the stores made through the other frame were lost.
     - high
     - A PTE with VC clear names no frame, so step 4 takes the victim as clean and only PU is cleared (Eviction,
       step 4 and the step-6 error outcome).
     - ``+test=forced +case=orphan_writeback``
   * - PD-11
     - Lock broadcasts were compared with the PTE addresses of waiting fills and walks in bits 19:0 only. A fill
       whose PTE address matched a locked one in those bits gave up and joined the allocation order again at its
       end. With eight leaf PTE addresses equal in bits 19:0, misses saw up to 57 fill completions before their
       fills started at 16 entries (bound 24), and 55 at 32 entries (bound 40).
     - medium
     - Lock broadcasts are compared in all 45 bits by waiting fills and walks (Walker and PTE cache), and the
       bound's exceptions are the software commands only (Allocation order).
     - ``+test=forced +case=matched_lock_bound``

Mutants without a port test
---------------------------

The mutant check (``signoff run --only lock,design,bench,coverage,mutants`` at commit 3a63535, and again on the
RTL of commit c98881c with the port repairs) caught 28 of 30 mutants over all modules and 20 of 20 in control logic. The mutant that inverts the free condition of lock-table
entry 5 for ``lock_kept`` is caught by ``+test=forced +case=lock_table``, which takes the PTE lock while four fills
and a forced eviction hold the first five entries. On the RTL of PD-8 and PD-9 (commit 19a579f) the check drew a
mutant that inverts bit 1 of the slot stored in lock-table entry 1, and it survived the bench (27 of 30 caught).
``+test=forced +case=lock_slot`` takes the PTE lock in entry 1 with a key of slot 2 while a held fill keeps entry 0,
and releases it with keys one slot bit away and then with its own, so the check catches 28 of 30 again. The two
survivors cannot change any port, so we wrote no test for
them. The check's equivalence proof did not finish for either, so they still count as survivors.

* ``fault_q`` of walk 14 stuck at 1 in ``fault_vector``. The walker takes a fault source only while the leaf queue
  is empty. A walk that ends without a fault enters WALK_DONE in the cycle that its leaf response enters the queue,
  and leaves it in the cycle that the response leaves the queue at stage 5, so such a walk is never in WALK_DONE
  with the queue empty. In the twelve bench runs walk 14 spends up to 4,460 cycles in WALK_DONE without a fault, and
  a monitor in a scratch copy of the RTL never saw any walk in that state with the queue empty.
* ``slot_replay[2]`` stuck at 1 as the hold value of the idle step. The bit then rises one cycle after fill slot 2
  goes idle, and the accept that starts the slot's next fill clears it as before. The bit is read only through
  ``done_pick``, which names slot 2 only while that slot is in its done step.

Cases close to their limits
---------------------------

The allocation bound is measured by the bench, not proven, and the repaired RTL runs close to it at 16 entries.

* ``allocation_bound`` sees at most 23 fill completions before a fill starts, against a bound of 24.
* ``matched_lock_bound`` runs seeds 5 and 16 for 12,000 cycles each. Over 24 seeds of that length the RTL before
  PD-11 broke the bound in 23 seeds at 16 entries and in 16 seeds at 32 entries, and the repaired RTL stayed within
  it in all, at worst 23 of 24 and 28 of 40. Seeds 5 and 16 break it on the old RTL at both sizes.
* ``orphan_writeback`` drives its sequence directly and does not reseed. It gave the same result for ``+seed=1`` to
  12 at both sizes.
