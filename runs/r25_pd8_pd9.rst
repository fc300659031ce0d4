R25: layout of the PD-8 and PD-9 repairs
========================================

R25 lays out the RTL with the repairs PD-8 (an eviction's lock waits while a fill holds its PTE address) and PD-9
(the miss arbiter's pointer moves only on round-robin grants) of ``doc/design_review.rst``. It is
``make build/dcc/final.gds THREADS=12`` in a clean clone of main with an empty build folder, started at commit
19a579f. The ECO stage ran in its physical form at commits fdb9648 and de76181 and did not finish its routing
(below), so the clone was brought to commit 6e285d6 and ``make signoff-run THREADS=12 ECO_PHYSICAL=0`` ran the ECO in
its swaps-only form, the finish stage and ``signoff run``, with ``make -k own-checks handoff THREADS=3
ECO_PHYSICAL=0`` beside it. Every stage through routing is from 19a579f, whose flow files are those of 6e285d6 up to
the ECO stage. Figures up to global route are the flow's own, with the SRAMs on their typical-only views, so they are
estimates.

A first start at commit 03ca936, with the eviction's address check on all 45 bits, was stopped in global route:
synthesis gave 67,990 cells against 64,634 before the repairs, and the starting utilization of the fixed outline
rose to 56.66%, over the 56% that ``scripts/check_floorplan.py`` allows. Synthesis runs of each repair alone gave
65,669 cells (order) and 65,007 (arbiter). With bits 19:0 compared, as the lock broadcast does, synthesis gave 65,383
cells and 55.92%.

Synthesis to detailed routing
-----------------------------

Stage times (``logs/runtime.txt``, twelve threads): synthesis 106 s, floorplan 10 s, power grid 56 s, scan 10 s,
global placement 595 s, detailed placement 163 s, clock tree 55 s, clock-tree stage 914 s, global route 1,940 s,
routing 3,301 s. Scan: 16,918 flops in seven chains of 2,404 to 2,405 on ``core_clk`` and one of 87 on ``fab_clk``.

===============================================  =====================  =====================
figure                                           R22                    R25
===============================================  =====================  =====================
cells after synthesis                            64,634                 65,383
clock-tree stage: SS setup, SS hold, FF hold     +4.5, -2.9, -3.1       +1.8, -1.5, -1.3
clock-tree stage: hold buffers                   6,818                  6,858
global route, end: SS setup, SS hold, FF hold    +11.8, +11.8, +10.0    +10.6, +14.6, +10.0
global route, end: overflow, slew pins           0, 0                   0, 0
routing: markers, time                           1, 3,922 s             0, 3,301 s
after routing: SS setup, SS hold, FF hold        -3.1, -39.4, -27.7     +6.1, -57.3, -31.4
===============================================  =====================  =====================

Detailed routing left 38,743, 10,184, 8,979, 1,155, 289, 139, 95, 79, 78, 78 and 62 violations after iterations 0 to
10, and none after iteration 21 (``logs/route.log``).

ECO stage
---------

The ECO's clock flavour swaps found 18 clock nets with a pin over 55 ps at TT (R22: six), the worst at 91.4 ps
after the swaps, most of them the gated nets of reverse-map slots in bank 1 at x 100 to 135 um, and sped their
drivers; 9 drivers went slower for port registers, and the earliest port register was 60.2 ps before the mean at
SS. The data swaps (95 for hold) and 49 hold buffers brought the stage's own timing to SS setup +6.1 ps and hold
+2.1, +3.7 and +2.0 ps at SS, TT and FF. The new clock leaf clones (commit fdb9648) then gave 15 of the 18 nets a
copy of their driver and moved 16 drivers. Two fanout splits (net1862, 42 loads, and net1509, 126 loads, 10 buffers)
and four slot clock gates made larger took the 32 slew pins to none.

The router did not finish the edits. In the first form the ECO router stopped in iteration 2 (after 7,723 and 853 violations) with
``DRT-1231`` on ``u_miss.entry_pfn[355]/SE``, a scan-enable pin that the split of net1509 had moved; after that net
lost its wires, its second run stayed at 854 violations from iteration 10. Commit de76181 took every edited net's
wires away before the incremental global route; the router then stopped on the same pin, again in iteration 2, and
its second run stayed at 813 violations from iteration 7 to 23 (shorts, spacing and end-of-line keep-outs on M2 to
M6). A trial of the same stage on R22's routed database at three threads had stopped on another split scan-enable
pin (slot 130 of bank 0) and stayed at about 570. The third run was stopped, de76181 was reverted afterwards
(commit d2a0765, no effect on the swaps alone), and the stage ran in its swaps-only form: 95 hold swaps, no cell
added or moved, SS setup +6.1 ps, hold +0.5, +0.3 and -2.9 ps at SS, TT and FF on its own extraction, and 32 pins
over the slew limit. The clock leaf clones were therefore not routed in R25, and it is not known whether they or the
split caused the router's trouble.

Finish stage
------------

The last swaps of the finish stage (``reports/final_swaps.txt``) made the drivers of the 32 slew pins faster and 246
cells of paths under 4 ps of hold RVT: SS hold +0.5 to +6.2 ps, FF hold stayed at -2.9 ps, setup +6.1 ps. The
stage now also renames a net that kept a port's name after the port moved to a buffer of its own (commit 6e285d6).
On the first GDS of this run, sign-off's structure check found two drivers on ``scan_out[1]`` and ``scan_out[2]``:
the clock-tree stage had moved each scan output to a buffer, the old net kept the port's name, and the netlist writer
joined it to the port. After the rename the check passed.

Sign-off
--------

``signoff run signoff/dcc.toml -j 12`` (``build/signoff/dcc/report.json``) ended **SIGNOFF FAIL** with 25 passed:
bench, coverage (97.6% lines, 96.8% branches), mutants (28 of 30 and 20 of 20), gatesim, equiv, rtl, structure,
crossings, routing (no open, short or rule violation), drc, lvs, grid, macros, power (75.6 mW) and IR drop (0.95% VDD,
1.08% VSS) among them. Power and IR drop rest on SRAMs at 3 mW and are estimates. Failed or open:

- slack: hold -1.5 ps at FF in both modes, 2 endpoints (1.8 ps in all), worst ``u_evict.hand[19]`` into
  ``u_rmap.g_bank[1].g_slot[231].value_q[3]/SI``. The path already holds two RVT hold buffers, and the capturing
  slot's clock arrives 67 ps after the launch (the flow's own FF timing). Setup +6.1 ps at SS; hold +6.2 ps at SS
  and +5.8 ps at TT.
- electrical: 36 pins over the 320 ps slew limit at FF (worst ``_092498_/C`` at 334.2 ps), none at SS or TT. These
  are the nets whose slew the ECO's physical form repairs by fanout splits and larger drivers.
- clocks: 40 clock pins over 60 ps at TT, worst ``u_rmap.g_bank[1].g_slot[247].value_q[6]/CLK`` at 91.6 ps, mostly
  on the gated clock nets of reverse-map slots in bank 1 (pending row ``dcc:clocks:slew/*``, rewritten from this
  report). Port skew passed at every corner (60.1 ps at SS against 62.5 ps).
- record: ``runs/signoff.csv`` is written only from a run with no miss.

Figures: 65,373 cells after synthesis (sign-off count), cell area 12,520 um2, 777 mm of wire, setup +6.1 ps.

Own checks and hand-off
-----------------------

``make -k own-checks`` passed: ``scripts/check_cells.py`` (0 off-list instances, SLVT 0.14%, 514 of 370,702
instances, no SLVT flop or clock gate), ``scripts/check_floorplan.py`` on the final database (starting utilization
55.92%, placed 65.03%, keep-out, 1,818 pins on their edges, macros, eight chains), the scan shift simulation of all
eight chains of the final netlist and its bad case, and the four-state reset check and its bad case. ``make handoff`` built the views (manifest: views and database both from 6e285d6), and
``scripts/port_timing.py`` passed: no port is optimistic in the models against the block's own timing at SS, TT or
FF, and the tables of ``doc/integration.rst`` come from them (``make handoff-tables RUN=R25``). The routed picture is ``r25_layout.png``.

What is open
------------

The three design misses of this run all need the ECO's physical form, whose router stopped with ``DRT-1231`` on a
pin of a split scan-enable net and then did not converge. The clock leaf clones were never routed, so whether they
bring the slot clock nets under 60 ps is not known; on R22's routed database with placement parasitics they took
the worst clock pin from 62.2 ps to under 50 ps. The next step is to find why the router rejects the split net's pin
(or to split scan-enable before detailed routing), and to run the ECO's physical form again from R25's
``route.odb``.
