R20: the release run (release 1.0)
==================================

R20 is ``make signoff THREADS=12`` in a clean clone of main with an empty ``build/``. It was started at commit
edacc0f. When its routing stage had ended, the make was stopped and started again, the same command in the same
clone, at commit a805cf6, whose only flow changes against edacc0f are in the ECO stage (``flow/eco.tcl``,
``flow/backend.mk``: the fanout split, the swaps-only form and its default, commits 6f8a20b and a805cf6) and the
rows of ``signoff/pending`` (commit 175721b). The stages are keyed by the content of their inputs, so the restarted
make took every stage up to routing from the first start as it stood, and a clean checkout of a805cf6 builds the
same: the final database names a805cf6 (``final.commit``). Release 1.0 is commit a805cf6, tagged ``v1.0``.

Figures at the clock tree and global route are the flow's own (placement or global-route parasitics, SRAMs on their
typical-only views): estimates. Every slack through an SRAM is an estimate too, since the kit gives the SRAMs
typical-only timing views.

Stage times (``logs/runtime.txt``, twelve threads, a trial of at most three threads beside it until routing):
cell list 43 s, synthesis 258 s, floorplan 25 s, power grid 127 s, scan 18 s, global placement 982 s, detailed
placement 284 s, clock tree 74 s, clock-tree stage 1,598 s, global route 3,277 s, routing 6,704 s, ECO 653 s,
finish 715 s.

Placement to global route
-------------------------

The placement and the tree are trial T6's (``place.odb`` and ``clock_tree.odb`` equal T6's byte for byte; T6 was
run by hand from R19's placement, which this commit's flow gives again). The clock-tree and global-route stages
gave T6's figures again (``reports/cts_slack.txt``, ``reports/global_route_slack.txt``):

==============================================  ==========================
figure                                          R20
==============================================  ==========================
clock tree: hold TNS before repair              -67.2 ns
clock tree: hold repair steps, hold buffers     5 (each at its cap), 5,535
clock tree: SS setup, SS hold, FF hold          +3.1, -0.3, -1.0 ps
global route, end: SS setup, SS hold, FF hold   +12.5, +9.4, +9.2 ps
global route: overflow, slew pins               0, 0
cells added by the global-route stage           3,283
==============================================  ==========================

Detailed routing
----------------

Violations after each iteration (``logs/route.log``), twelve threads:

=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
iteration      0        1        2        3        4        5      6      7      8      9      10
=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
R20            40,513   12,014   11,686   2,346    1,094    683    367    271    216    192    154
T6             40,499   13,033   11,568   2,341    834      520    323    216    175    116    62
=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====

R20 went on with 85, 16, 13, 13, 8, 8, 8, 7, 7, 7 after iterations 11 to 20 and none after iteration 21; T6 had
none after iteration 14. The routing stage took 6,704 s, 1 h 52 min (T6 1 h 19 min); iteration 17 alone took
7 min 52 s. So the two runs from the same global-route figures did not route alike at twelve threads.

After routing and extraction (``reports/route_slack.txt``): SS setup -13.7 ps, SS hold -22.0 ps (TNS -96.8 ps),
FF hold -12.6 ps (TNS -49.7 ps), 0 router markers.

ECO stage
---------

The stage ran in its swaps-only form (``ECO_PHYSICAL=0``, see below). From ``reports/eco_*.txt``:

=====================================  ==========================================================
step                                   SS setup, SS hold, TT hold, FF hold (ps)
=====================================  ==========================================================
start (extracted)                      -13.7, -22.0, -11.6, -12.6
31 setup swaps (RVT to LVT, LVT to     +24.0, -22.0, -11.6, -12.6
SLVT)
28 hold swaps (LVT to RVT)             +24.0, -22.0, -9.5, -5.4
=====================================  ==========================================================

What is left after the stage is one scan link at every corner, ``u_walker.g_walk[14].fault_q`` (QN, which drives
three other loads) straight into ``u_rmap.g_bank[1].g_slot[3].value_q[0]/SI`` with no cell between
(trial E2: the capture clock arrives 112 ps after the launch at SS), and 93 pins over the 320 ps slew limit at SS
(worst 413.7 ps), the scan-enable pins of reverse-map clock gates and scan flops on ``scan_en``'s distribution.
The finish stage's own figures (``reports/final_slack.txt``): SS setup +24.0 ps, SS hold -22.0 ps, FF hold -5.4
ps, no antenna violation.

Why the ECO keeps swaps alone (trials E1 and E2)
------------------------------------------------

Both trials ran by hand on trial T6's routed database (``route.odb`` and ``route.spef``), with T6's cell lists.

- ``scan_en``'s distribution after global routing is a chain of BUFx16f from its input buffer, each driving 35 to
  85 scan-enable pins plus the next buffer; the last is 84 loads. Resizing its driver to BUFx24 left 32 pins over
  the limit in T6. The new fanout split (``flow/eco.tcl``, FANOUT SPLIT) halves the loads of a failing net with more
  than ``scan_enable_fanout`` (24) loads along the longer side of their box and gives each group a BUFx6f: in
  trial E1 (ten threads) it split five nets into 13 buffers and the slew repair left no pin over the limit.
- Routing the edits then failed as in T6's ECO: the stage's router run reached 6,928, 928, 700 and 293 violations
  after its iterations 0 to 3, and stopped at the start of the fifth pass with ``DRT-1231`` (no access point) on
  ``u_rmap.g_bank[0].g_slot[167].value_q[8]/SE``. Its net, ``net5286``, is one of ``scan_en``'s chain nets and
  kept its wires through the edits (probe on the trial's database before routing). The pin's M2 bar runs from
  x 11.389 to 12.407 um and its only access point is at its east end (12.393 um); the fifth pass's windows, shifted
  one gcell, put an edge at x 11.400 um, 11 nm inside the bar's west end. The stage's check of pins joined across a
  window edge (first pass's windows only) did not name it. Checked at every shift of 0 to 6 gcells (a trial form of
  the check, not committed), it names 2,774 nets on T6's routed database, and on E1's database before routing
  2,302 nets beyond those already freed, but still not this pin. The cause was not found. The router's first
  pass on the routed database also goes over the whole block (6 to 8 minutes at ten to twelve threads, after a
  pin access of 5.5 minutes), so each retry costs 20 to 40 minutes.
- So the stage's default is the swaps-only form, which moves no wire and runs no router; ``make eco
  ECO_PHYSICAL=1`` runs the edits, and falls back to the swaps alone if their routing fails. Trial E2 (the swaps
  alone on T6's routed database, three threads, 510 s): SS setup +14.6 ps, SS hold -22.7 ps, TT hold -10.3 ps,
  FF hold -5.9 ps, 104 slew pins; ``signoff run --only rtl,clocks,slack,electrical`` on its database: rtl and
  setup passed, hold, slew and port skew (68 of 1,910 port registers over, worst 68.0 ps) failed. The pending rows
  of a805cf6 were written from it.

Sign-off run
------------

``signoff run signoff/dcc.toml`` on the final database (the ``signoff-run`` step of ``make signoff``, 3,409 s
with the hand-off views and own checks built beside it at two threads) ended::

    SIGNOFF OPEN dcc (not signed off): 25 passed; open: slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

Every miss stood on a row of ``signoff/pending`` at a805cf6 (rows written from trial E2):

- slack: hold on ``u_walker.g_walk[14].fault_q/QN`` to ``u_rmap.g_bank[1].g_slot[3].value_q[0]/SI``, -21.979 ps at
  SS, -9.538 ps at TT, -5.202 ps at FF (3 of 34,611 endpoints at FF, 6.656 ps in all), in both modes. Setup
  +23.964 ps at SS (func), met at every corner.
- electrical: slew, 93 pins over 320 ps at SS (worst 413.7 ps on ``u_rmap.g_bank[0].g_slot[101].u_gate.u_icg/SE``),
  70 at TT and 71 at FF, in both modes; capacitance and port buffers pass.
- clocks: port skew at SS on ``core_clk``, 74 of 1,910 port registers over 62.5 ps, worst 67.519 ps on
  ``u_rmap.g_bank[0].g_slot[64].value_q[8]`` (the last flop of scan chain 0, ahead of ``scan_out[0]``); met at TT
  (51.1 ps) and FF (42.8 ps), and on ``fab_clk`` (18.8 ps at SS). Clock pin slew worst 51.8 ps at TT.
- record: ``runs/signoff.csv`` is not written from a run with misses.

Figures from ``build/signoff/dcc/report.json``: 63,255 cells after synthesis, 74,498 placed, cell area 12,161 um2,
62.6% utilization of the core; 750 mm of wire and 978,324 vias, 0 router markers, 0 DRC violations from the kit's
deck, LVS passed; static drop 0.92% on VDD and 1.08% on VSS, power 75.0 mW on the workload (both estimates, SRAMs
at 3 mW); bench ``page_cycles`` 128, ``hit_cycles`` 1,024, ``hit_latency`` 7, ``scattered_hit_cycles`` 14,158;
97.4% lines, 96.4% branches, 28 of 30 and 20 of 20 mutants caught (the two survivors as listed before). The rtl
check passed on the routed netlist, with 31 of 51,658 compare points resting on random cycles.

Own checks (``make own-checks`` by hand in the same clone, two threads): off-list instances 0, SLVT share 0.09%
(346 of 379,977 instances), no SLVT flop, latch or clock gate; every floorplan check passed (outline, 54.93%
starting and 63.8% placed utilization, keep-out, 1,818 pins on their edges, layers, 16,559 scan flops in eight
chains); the shift simulation passed on all eight chains of the final netlist (``SCAN PASS``, 337 s); each
check's bad input failed as it should.

Hand-off
--------

``make handoff THREADS=2``, run by hand in the same clone once ``final.gds`` existed: every view was written, and
``manifest.txt`` names a805cf631ef5 as the commit of the views and of the database. The abstract check
(``reports/abstract.txt``) and the Vt report (``reports/vt.txt``) report 0 failed. The tables in
``doc/tables/`` were written from this folder with ``scripts/port_timing.py`` and ``scripts/clock_table.py``
(``make handoff-tables RUN=R20`` runs the same). Register clock arrivals at SS: ``core_clk`` 329.4 to 573.6 ps,
mean 401.2 ps, skew 244.2 ps over 16,472 registers; ``fab_clk`` 106.5 to 141.6 ps (``doc/tables/clock_tree.rst``,
midway between early and late, so its means differ from sign-off's). The timing models' setup lies 7.8 to 24.7 ps
and their hold 4.9 to 23.2 ps below the block's own at every interface and corner; their earliest clock-to-output
is 31.7 to 81.8 ps later than the block's (``doc/tables/port_timing.rst``).

The routed layout (``make picture PICTURE_STAGE=final``, the same scripts run by hand on ``final.odb``):

.. image:: layout.png
