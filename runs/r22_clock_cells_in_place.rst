R22: clock cells kept in place at global route
==============================================

R22 is ``make signoff THREADS=12`` in a clean clone of main at commit 785e20d, the repaired RTL of R21 with the
clock-tree stage of commit 0e1892d (feed nets limited by slew, trial T8) and a global-route stage whose repair rounds
legalize every cell except the clock buffers and gates, which stay where the tree put them. The clone's build folder
was seeded with R21's checkpoints through the tree build (synthesis to ``clock_tree.odb``, with their stamps), whose
inputs are unchanged since R21's commit 4bb18f3; the make hashed them again and started at the clock-tree stage.
Figures up to global route are the flow's own, on placement or global-route parasitics with the SRAMs on their
typical-only views, so they are estimates.

Stage times (``logs/runtime.txt``, twelve threads): clock-tree stage 846 s, global route 2,086 s, routing 3,922 s,
ECO 247 s, finish 273 s (R21: 873 s, 4,145 s, 7,283 s, 263 s and 280 s); the sign-off run's longest check, clocks,
took 1,757 s.

Cause of the change
-------------------

In trials T8 and T9 the second global-route round met hold right after its repair (+12.6 ps at SS, +10.0 ps at FF
in T8) and lost it after its legalization and reroute: a reverse-map slot clocked 163 ps late in T8 (slot 102 of
bank 0) and a slot gate, an ICGx1, driving its subtree at 382 ps of slew in T9 (slot 49 of bank 0). A probe of T9's
database against T8's tree shows that the legalization had moved that slot's first clock buffer by half a micron
(x 5.778 to 5.292 um), which sent the gate's net, a 30 um net of an ICGx1 into two BUFx8, to the router again in
the crowded west reverse-map window. The repair rounds now lock the 3,668 cells that drive a clock net (1,681 BUFx8,
1,028 BUFx4, 269 BUFx12 and the 690 clock gates) during their legalization, so that no net of the tree is routed
again; sinks and every other cell still move.

Clock tree and global route
---------------------------

The clock-tree stage gave the same result as trial T8's on the same placement (``reports/cts_slack.txt``: SS setup
+4.5 ps, SS hold -2.9 ps, FF hold -3.1 ps, 6,818 hold buffers, 9,831 cells added, no pin over an electrical limit).

====================================================  =====================  ======================  =====================
figure (ps, at the end of each step)                  R21                    T9                      R22
====================================================  =====================  ======================  =====================
first round: SS setup, SS hold, FF hold               -87.1, -32.8, -72.3    +5.2, -30.7, -15.7      +5.8, -22.3, -12.3
first-round hold buffers                              3,987 (at the cap)     1,319                   1,319
scan_en nets split, buffers                           420, 912               5, 18                   3, 10
far scan links buffered                               91 + 75                136 + 93                132 + 73
second round, repaired: SS setup, SS hold, FF hold    +12.6, -1.5, -12.4     +11.2, +12.1, +9.2      +10.1, +11.8, +10.0
second round, rerouted: SS setup, SS hold, FF hold    +10.6, -0.8, -12.3     +11.2, -116.1, -53.8    +10.1, +11.8, +10.0
end of stage: SS setup, SS hold, FF hold              +10.6, -1.3, -31.3     +11.2, -116.1, -53.8    +10.1, +11.8, +10.0
end of stage: overflow, slew pins                     0, 66                  0, 4                    0, 0
cells added by the global-route stage                 7,979                  3,581                   3,222
====================================================  =====================  ======================  =====================

(``reports/global_route_*.txt`` of each run; R21's second round ran beside 912 scan_en buffers.) The second round's legalization and reroute now
change no slack, and the stage ends with no slew, capacitance or fanout violation and no overflow (32.0% of the
routing resources used). The picture is ``r22_global_route.png``; the routed layout is ``r22_layout.png``
(flip-flops coloured by unit, from ``build/dcc/final.odb`` by ``scripts/layout_picture.py``).

Detailed routing
----------------

Violations after each iteration (``logs/route.log``), twelve threads: 40,011, 11,434, 10,859, 1,882, 702, 454, 329,
225, 202, 133, 101, 101, 94, 20, 16, 16, 3, 3, 3, 2, 2, 1, 1, 1 and 1 after iterations 0 to 24 (R21: 48,433 after
iteration 0, 2,312 after iteration 4 and 19 at the end). The stage ended with one marker
(``reports/route_drc.rpt``): M3 spacing between ``net2672`` and VDD at (17.82, 40.77) um, in the west reverse-map
window.

After routing and extraction (``reports/route_slack.txt``): SS setup -3.1 ps (TNS -3.1 ps), SS hold -39.4 ps (TNS
-836.2 ps), FF hold -27.7 ps (TNS -1,018.8 ps). Hold lost 51.2 ps at SS and 37.7 ps at FF between the end of
global route and extraction (R21: 57.8 and 2.1 ps, from -1.3 and -31.3 ps). The cause was not traced in this run;
the ECO stage repairs what is left.

ECO stage
---------

The make's ECO stage ran in its default swaps-only form (``ECO_PHYSICAL=0``, ``reports/eco_summary.txt``): 14 setup
and 174 hold swaps, nothing routed, so the router's marker stays. On its own extraction (``reports/eco_slack.txt``):
SS setup +6.5 ps, hold -1.3 ps at SS (TNS -1.5 ps), -1.7 ps at TT, -10.9 ps at FF (TNS -65.9 ps), and 55 pins over
the slew limit at SS (``reports/eco_electrical.txt``, worst ``_076279_/A2`` at 349.0 ps, data pins of reverse-map
slots' write data).

Sign-off
--------

``signoff run signoff/dcc.toml -j 12`` on R22's GDS (``build/signoff/dcc/report.json``) ended **SIGNOFF FAIL**: 22
passed; failed drc and lvs; open routing, slack, clocks, electrical and record; not applicable frozen, antenna,
rebuilt, levels and faults. drc and lvs failed only because ``signoff/pending`` still carried R21's rows for them
(``dcc:drc:rule/M4.S.1``, ``dcc:lvs:shorts``), under which nothing fails any more: R22 has no DRC marker and no LVS
short. Passed: bench (16 of 16), coverage (97.6% lines, 96.6% branches), mutants (28 of 30, 20 of 20), gatesim,
equiv, rtl, structure, crossings, placement, grid, macros, size, parasitics, corners, power (75.3 mW on the
workload at TT, an estimate) and ir (1.02% VDD, 1.09% VSS, an estimate).

- routing: the one M3 spacing marker, ``net2672`` against VDD at (17.82, 40.77) um.
- slack: setup +6.5 ps at SS, +285.3 ps at TT, +346.5 ps at FF; hold -1.3 ps at SS (2 endpoints, worst
  ``u_mover.g_poison[8].flags_q[30]`` to ``u_rmap.g_bank[1].g_slot[98].value_q[3]/SI``), -0.9 ps at TT (1), -9.0 ps
  at FF (13 endpoints, 40.2 ps in all, worst ``u_rmap.c_old[0][6]`` to ``u_rmap.g_bank[0].g_slot[133].value_q[6]/D``),
  in both modes.
- clocks: 13 clock pins over 60 ps at TT, worst ``pt_rsp_tag_q[1]/CLK`` at 62.5 ps, all on
  ``clknet_5_29_0_core_clk_regs``, a register-tree branch net whose BUFx12 drives the ``pt_rsp_*`` input registers
  directly; port skew at SS, 7 of 1,908 ``core_clk`` port registers more than 62.5 ps from the mean, worst
  ``u_miss.g_port[2].wait_void_q`` 67.8 ps before it. These are the registers of miss ports 0 to 3 that sit directly
  on the branch nets ``clknet_5_4_0_core_clk_regs`` and ``clknet_5_5_0_core_clk_regs``. Met at TT (51.8 ps) and FF
  (43.1 ps).
- electrical: 55 pins over the slew limit at SS (19 at TT and FF), worst ``_076279_/A2`` at 349.0 ps.
- record: ``runs/signoff.csv`` is written only from a run with no miss.

Figures: 64,624 cells after synthesis, 77,014 placed (R21: 81,784), cell area 12,489 um2 (63.7% of the core), 764 mm
of wire, 1,002,677 vias; the clock misses of R21 (69 clock pins up to 586 ps, port skew up to 170 ps) and
its 19 router markers and 6 shorts are gone.

Own checks
----------

``make -k own-checks`` after the sign-off run (``make.log`` of the run): ``scripts/check_cells.py`` passed (0 off-list
instances, SLVT 0.17% of 371,528 instances, no SLVT flop or clock gate), ``scripts/check_floorplan.py`` on the final
database passed (starting utilization 55.66%, placed 64.92%, keep-out, 1,818 pins on their edges, 10 macros, eight
chains of 2,403 or 2,404 flops and 87 on ``fab_clk``), the scan shift simulation passed on all eight chains of the
final netlist, and the four-state reset check and its bad case passed. The scan simulation's bad case failed its own
expectations: it still looked for the chain lengths of the RTL before the port repairs (1,318 and 2,318 flops; the
chains now hold 2,403), while the simulation did report every planted defect. The expected lengths now count from
the chain list (``tests/scan/scan.mk``).

Hand-off
--------

``make handoff`` built every view from R22's final database (``build/dcc/handoff/manifest.txt``: views and database
both at 785e20d): GDS, abstract LEF (``scripts/check_abstract.py`` passed), netlist, SPEF, SDC for both modes, and the
late and early Liberty models at SS, TT and FF, each corner in a session of its own. ``scripts/port_timing.py``
passed at every interface and corner: every figure of the models lies within 0.1 ps of the block's own, on the safe
side (``doc/tables/port_timing.rst``, written by ``make handoff-tables RUN=R22``); ``ahb_trans[0]`` has no arc, since
the block does not read it. The clock table (``doc/tables/clock_tree.rst``) gives 16,823 register clock pins on
``core_clk`` with a mean of 437.4 ps at SS by the hand-off's own measure.
