R12: the protocol fixes and the new netlist
===========================================

The Murphi models had found nine faults in the ordering rules (PM-1 to PM-9 in ``doc/protocol_model.rst``), and the
RTL was changed after freeze to remove them, with the models and the bench tests as the reason. R12 measures the
new netlist through synthesis, placement and the clock tree, with the flow of commit 868992a, before any closure
change. Every later closure run is on this netlist.

Changes
-------

* The evict-page command by frame is replaced by a PTE-lock command keyed by ``{slot, vpn}`` and the PTE's word
  address (LOCK_PTE_LO/HI). It waits for a fill or eviction lock on the PTE, reads the PTE under its own lock,
  evicts the frame that the PTE names, and holds the lock until INV_COMMAND 4 (PM-1, PM-9).
* A walk whose leaf read is issued while the lock table holds its address is stale (PM-2). A root write sweeps its
  slot's ways out of the PTE cache before its AHB write completes (PM-3). A fill whose entry is stale at its tag
  write fills nothing (PM-4). PM-5 to PM-8 already held in the RTL.
* The changed specification was reviewed from the requirements and the specification alone, and its 19 findings
  (RV-1 to RV-19 in ``doc/design_review.rst``) amended it before the RTL changed: a fill gives up when its PTE was
  locked after its walk, the lock table compares full addresses, the command's eviction clears PU and does not push
  its frame, an eviction writes only a PTE that still names its frame, the hand restarts on an install, and a walk
  end with no fill slot free replays.

Bench
-----

Directed cases were added at the ports for PM-1 to PM-9, the DR-1 merge, DR-2 invalidate and drain cases, and the
review cases RV-1, RV-5, RV-6, RV-8, RV-9, RV-11, RV-12 and RV-16, inside the twelve existing runs (``+case=NAME``
runs one alone). On the RTL before the change, PM-2, PM-3, PM-4, RV-9 and RV-12 failed on their own faults, and every
case of the command failed because the old command was still there. On the new RTL, ``signoff run --only
lock,design,bench`` passed 15 of 16 items at commit 5213979. The one failure, the RV-8 case in which the command's
eviction shoots a core down and then meets a page-table error on its PU write, answered that core with the frame
again. The frame still held its page and the PTE still named it, so the interface now allows that answer after an
eviction that an error ends (Shootdowns), and the case checks the amended rule.

With the later bench cases for the surviving mutants, ``signoff run --only lock,design,bench,coverage,mutants -j 4``
at commit 688b3ad passed every item (run ``fn-main``):

::

  PASS  bench        16 of 16 items passed, 46 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  mutants      2 of 2 items passed, 265 s
  figures: bench_page_cycles=128 bench_hit_latency=7 bench_hit_cycles=1024 bench_walk_accepts_per_kcycle=44

Line coverage is 97.4% and branch coverage 96.4%. 28 of 30 mutants and 19 of 20 control mutants are caught. Three
survive without a test yet: the walker's fault flag of walk entry 14 stuck at 1, the allocator's replay flag of fill
slot 2 stuck at 1, and the order unit's free flag of entry 5 inverted, which needs five PTE locks held at once.
The forced case's second part never reaches its hazard (0 of 10 tries), so that ordering is not exercised.

Netlist and placement
---------------------

``make place`` and ``make cts`` at commit 868992a, THREADS=4, in a fresh clone.

=====================================  ====================  ====================
figure                                 R11 (commit 5818079)  R12 (commit 868992a)
=====================================  ====================  ====================
synthesized cells                      60,890                62,977
synthesized flops                      16,443                16,559
synthesized cell area (Yosys, um2)     15,702                15,973
starting utilization in the outline    53.95%                54.87%
placed WNS, TNS (ideal clocks)         +59.2 ps, 0           +42.4 ps, 0
placed design area, utilization        17,275 um2, 58%       17,597 um2, 59%
clock tree SS setup, SS / FF hold      +2.5, +12.8 / +0.9    +2.2, +6.4 / -0.9
hold buffers at the clock tree         6,489                 5,556
=====================================  ====================  ====================

The outline is the frozen 147.96 x 207.36 um die, unchanged. The new logic is mostly address compares in
``dcc_order`` and the walker's lock query at leaf issue. A first version that compared each fill's address with the
lock table had 64,961 cells; holding the fill's request in the cycle of a matching lock broadcast instead removed
1,984 cells. The worst placed path is new: ``u_walker.leaf_count`` to the leaf-query register of the PM-2 check, at
+42.4 ps, through fourteen cells of the leaf queue's selection.

Reports (``reports/place_units.txt``):

::

  unit          endpoints   worst (ps)  endpoint
  top                  57         42.4  leaf_query[18]$_DFF_P_/D
  u_walker              3         59.2  u_walker.u_pte_tag.u_macro/ce_in
  u_miss               12         75.7  u_miss.u_replay_arbiter.priority_mask[7]$_SDFFE_PN1P_/D

The reference model (``tests/test_model.py``, 13 tests) and ``make model`` (nine passing runs) pass. The Murphi
models were not changed, so they do not describe the early command lock or a fill that gives up.
