R03: first bench runs, throughput and ordering fixes
====================================================

``signoff run signoff/dcc.toml --only lock,design,bench`` and ``--only mutants``, on the commits named below. The bench
has twelve runs. Figures are from the bench's own ``FIGURE`` lines, with the block's SRAMs simulated by the kit's
behavioural models, so cycle counts are exact and no timing is involved.

Notice older than an answer (commit 40580fd)
--------------------------------------------

The first complete RTL failed ``+test=forced`` and ``+test=resets``::

    cycle 45502 ERROR eviction of frame 0 (page 200067) starts while 1 TLB entries hold it

A core replaced its TLB entry for frame F and presented a miss carrying the notice for F. While that miss waited with
ready low, F was evicted (with a shootdown), refilled with another page and given to the same core. The notice was
taken afterwards and its clear erased the newer residence bit, so the next eviction of F sent no shootdown. The
interface now states which notices are older than an answer, and the miss unit drops them wherever they wait. Both runs
pass since.

Page throughput (commit 0df3ddc)
--------------------------------

``+test=workload`` gave ``FIGURE page_cycles 169`` against 128. The memory stop had no read to serve for 1,314
cycles of the 5,568-cycle window. A trace showed the evictor fully serial. With two-entry TLBs every frame soon held a
residence bit, so each eviction needed a full forced sweep of about 224 cycles, and the next sweep started only after
the previous writeback, final write and release. The evictor was split into a front end (sweep, lock, drain,
shootdown, PU write) and a back end (writeback, final write, release), so the next victim is ready when the mover
frees up. A reverse-map lookup hit now answers one cycle earlier.

==================  ==========  ==========
figure              before      after
==================  ==========  ==========
``page_cycles``     169         128
stop idle cycles    1,314       0
==================  ==========  ==========

128 is exactly the mover's limit, so no margin is left on the evictor side if page-table latency grows well beyond
the bench's 2 to 6 cycles.

Fill-slot starvation (commit 3d1e821)
-------------------------------------

``+test=resets +seed=2`` timed out draining. The misses were waiting in allocator fill slot 3, which lost every
free frame to slots 0 to 2 under fixed priority for up to 10,000 cycles. The frame and mover picks are now round
robin. The drain after the mid-traffic resets is bandwidth-bound at about 35,000 cycles (the bench's stop returns
outbound credits at 70%), so its limit in the bench was raised from 40,000 to 80,000 cycles.

Mutants (commit 7c58edb)
------------------------

The first mutant run caught 25 of 30 over all modules (85% needed) and 17 of 20 in control logic. Each survivor got a
directed check: every SEC-DED position of every lane, a final pass in ``+test=hits`` that evicts all 512 frames
through shootdowns, release of evict-page locks by slot, four fills at once, register read-back, and a write waiter on
the last miss-table entry. The second run caught 30 of 30 and 20 of 20. Coverage passed at the first try.

Figures now
-----------

==================================  =========  ==========  ===================
figure                              measured   target      run
==================================  =========  ==========  ===================
``page_cycles``                     128        <= 128      ``+test=workload``
``hit_cycles``                      1,024      <= 1,024    ``+test=hits``
``hit_latency``                     7          <= 8        ``+test=hits``
``walk_accepts_per_kcycle``         44         none        ``+test=rates``
``scattered_hit_cycles``            13,796     none        ``+test=rates``
bench time, twelve runs             17 s       < 40 s
==================================  =========  ==========  ===================

The scattered-frame stream (DR-10) takes 13.5 times as long as the in-order stream, because nearly every residence
set lands on a reverse-map entry that holds another frame and must be written back and fetched over the page-table
port first. Frames are allocated in hand order in ordinary traffic, which meets the target, so the plan's further fix
(loading a page's reverse-map entry when its PTE enters the PTE cache) was not adopted. The walk-heavy acceptance
(DR-9) is 0.044 misses a cycle with every miss walking four levels at the bench's page-table latency.

Not checked: the bench's ``+test=resets`` passes with its own seed, and with seeds 2 to 8 after the changes above.
Other seeds of the random runs were not swept beyond seeds 3 to 12 of ``+test=stress``.
