Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who got only the requirements and
the plan. Each worked concrete cases through it and reported only faults that it could show. A second review of the
plan added six cases (R2-1 to R2-6), and the protocol models added PM-1. The table keeps each finding, the fix that the specification now carries, and
the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``).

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
     - ``+test=evict_race``; protocol model ``pipeline.m``
   * - DR-2
     - A walk whose leaf read is outstanding while an eviction or an invalidate changes the PTE fills the PTE cache
       with the old mapping and answers with a reused frame.
     - high
     - Each walk keeps its key and leaf address. A new lock, invalidate or root write that matches marks the walk
       and the entries of that key stale. A stale walk fills nothing and its misses are walked again. The AHB write
       completes only after the marking.
     - ``+test=stale``; protocol model ``messages.m``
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
     - ``+test=rates`` (``FIGURE scattered_hit_cycles``, 13,796 against 1,024 in order; recorded in R03)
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
     - Evict-page command (INV_COMMAND 3) that writes back and frees the frame and keeps the PTE locked until
       INV_COMMAND 4.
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
     - The evict-page command names a frame, so it covers only a PTE that is cached when software reads it. If
       software changes a PTE whose page the block is filling at that moment (VC clear, PU about to be set), the
       block's PU write and final write are read-modify-writes of the old entry and overwrite the new mapping.
       Found by the message model (``messages-evict-page-by-frame`` and ``messages-evict-page-only-when-cached``
       fail; the variant that locks the PTE by key before every change passes).
     - high
     - Open. The fix is a command that locks a PTE by ``{slot, vpn}`` whether or not it is cached, waits for a fill
       in flight, evicts a cached page, and holds the lock until INV_COMMAND 4. Until then software must not change
       a PTE of a page that the block may be filling.
     - protocol model ``messages.m``; no bench test yet

The protocol models found further cases, PM-2 to PM-9, each kept as a failing model variant and described in
``doc/protocol_model.rst`` with the rule that the models adopt. Where that rule differs from the specification (leaf
reads issued under a lock, root writes that keep the slot's ways, fills by a stale allocation, notices on a later
miss, and the evict-page command by frame with PM-1), the RTL has not yet been checked against it by a bench test, and
these items stay open.
