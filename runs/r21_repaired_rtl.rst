R21: layout of the repaired RTL
===============================

R21 is ``make signoff THREADS=12`` in a clean clone of main, started at commit 4bb18f3, the first commit with all
seven port repairs (PD-1 to PD-7 in ``doc/design_review.rst``) and the flow changes of trial T7. While its
clock-tree stage ran, the clone was brought to commit 1d96bbe, which changes only ``flow/global_route.tcl`` (the
scan_en split and the far scan links' buffers moved ahead of the second repair round), so the global-route stage and
every later one ran from 1d96bbe. Figures up to global route are the flow's own, on placement or global-route
parasitics with the SRAMs on their typical-only views, so they are estimates.

Stage times (``logs/runtime.txt``, twelve threads): cell list 19 s, synthesis 123 s, floorplan 12 s, power grid 67 s,
scan 11 s, global placement 582 s, detailed placement 109 s, clock tree 35 s, clock-tree stage 873 s, global route
4,145 s, routing 7,283 s.

Synthesis to global route
-------------------------

Synthesis gave 64,634 cells (``reports/synth_stat.txt``; sign-off's size check counts 64,624, against 63,255 in R20),
16,204 um2 with the macros. The evictor's waiting stage, the allocation-order ring and the age matrix of waiting ports
are most of the 1,379 more cells.

=================================================  ======================  ======================
figure                                             R20                     R21
=================================================  ======================  ======================
clock-tree stage: hold TNS before repair           -67.2 ns                -112.6 ns
clock-tree stage: SS setup, SS hold, FF hold       +3.1, -0.3, -1.0        +5.1, -7.4, -6.4
clock-tree stage: pins over an electrical limit    not recorded            28 (all clock pins)
global route: first-round hold buffers             not recorded            3,987 (at the cap)
global route: scan_en nets split, buffers          none                    420, 912
global route: far scan links buffered              none                    91, 75
global route, end: SS setup, SS hold, FF hold      +12.5, +9.4, +9.2       +10.6, -1.3, -31.3
global route, end: overflow, slew pins             0, 0                    0, 66
cells added by the global-route stage              3,283                   7,979
=================================================  ======================  ======================

Every chain's first and last flops were within 12 ps of the mean arrival at the end of the clock-tree stage
(``reports/cts_scan_chains.txt``), as in T7. The
clock-tree stage fed 19 groups of free ``pt_rsp_*`` input registers from one register-tree net beside three staging
SRAMs' leaf buffers, and that net was at 391.7 ps of slew there and 683.8 ps on the global routes. That is the cause
of the 28 and 66 clock pins over the limit, of the staging SRAMs clocked about 230 ps late (FF hold -31.3 ps on
their write enables), and of the 3,987 hold buffers of the first round behind the east pin edge. Commit 0e1892d
limits the feed nets' slew, and trial T8 (``runs/t8_input_feed_slew.rst``) ran it from R21's tree.

Detailed routing
----------------

Violations after each iteration (``logs/route.log``), twelve threads:

=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
iteration      0        1        2        3        4        5      6      7      8      9      10
=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====
R20            40,513   12,014   11,686   2,346    1,094    683    367    271    216    192    154
R21            48,433   16,386   15,654   4,109    2,312    1,572  1,289  1,166  1,113  1,051  895
=============  =======  =======  =======  =======  =======  =====  =====  =====  =====  =====  =====

R21 went on with 628, 505, 273, 235, 234, 199, 199, 128, 76, 53, 53, 19 and 19 after iterations 11 to 23, and the
stage ended after 7,283 s with 19 markers (``reports/route_summary.txt``). At iteration 8, 1,058 of its 2,226 markers lay
in one 20 um window at the east edge (x 140 to 148 um, y 60 to 80 um) and 610 in the window west of it, where the
input pins of the page-table port and the first round's hold buffers are.

After routing and extraction (``reports/route_slack.txt``): SS setup -15.0 ps (TNS -33.9 ps), SS hold -59.1 ps
(TNS -664.9 ps), FF hold -33.4 ps (TNS -726.2 ps). The ECO stage ran in its swaps-only form, which routes
nothing, so the 19 markers stay for sign-off.

ECO stage
---------

The swaps-only ECO (263 s, ``reports/eco_summary.txt``) made 44 setup and 179 hold swaps. On its own extraction:
SS setup +28.1 ps, SS hold -4.4 ps, TT hold -15.4 ps (TNS -37.5 ps), FF hold -21.1 ps (TNS -101.6 ps), and 194 pins
over the slew limit, the clock pins of the overloaded feed net among them.

Sign-off
--------

``signoff run signoff/dcc.toml -j 12`` on R21's GDS (``build/signoff/dcc/report.json``) ended **SIGNOFF FAIL**: 22
passed; failed routing, drc, lvs and clocks; open slack, electrical and record; not applicable frozen, antenna,
rebuilt, levels and faults. The bench, coverage (97.6% lines, 96.6% branches), mutants (28 of 30, 20 of 20),
gatesim, equiv, rtl, structure, crossings, placement, grid, macros, power (76.9 mW, an estimate) and ir (1.16%,
an estimate) passed.

- routing, lvs and drc: the 19 router markers at the east pin edge, 6 of them shorts.
- clocks: 69 clock pins over 60 ps at TT (worst ``pt_rsp_rdata_q[19]/CLK`` at 586.0 ps) on the overloaded feed
  net, and port skew, 15 of 1,907 port registers over at SS (worst ``mem_cmd_page[1]``, 170 ps after the mean).
- slack: setup +28.1 ps at SS; hold -4.4 ps at SS, -15.8 ps at TT, -22.5 ps at FF (23 endpoints).
- electrical: 194 pins over the slew limit at SS, worst ``clkbuf_port_2/A`` at 679.6 ps.

Figures: 64,624 cells after synthesis, 81,784 placed, cell area 12,904 um2 (65.1% of the core), 811 mm of wire,
1,072,433 vias. The make was stopped after the sign-off run, before the project's own checks and the hand-off views.

The run confirms the repaired RTL through synthesis and layout (gatesim, equiv and rtl pass). Most of its physical
misses trace to the clock-tree stage's overloaded feed net, which T8 removes, and the hold misses on reverse-map
scan links to the late slot clocks that T8 and T9 show next. The port skew of ``mem_cmd_page[1]`` was not traced.
