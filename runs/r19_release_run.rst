R19: planned as the release run
===============================

R19 is ``make signoff THREADS=12`` in a clean clone of commit f9ff788 with an empty ``build/``. It is the first
run with the SDC read again after each estimate and extraction (commit a5580ba), the scan chains starting on
register-tree flops (commits fbd1b96, 453050f) and the clock nets routed on M4 to M7 (commit cbbbc64, from R18's
trial T5). Figures at the clock tree and global route are the flow's own (placement or global-route parasitics,
SRAMs on their typical-only views): estimates.

Stage times (``logs/runtime.txt``, twelve threads): cell list 30 s, synthesis 206 s, floorplan 19 s, power grid
125 s, scan 22 s, global placement 917 s, detailed placement 299 s, clock tree 1,784 s, global route 3,397 s. The
placement, clock-tree and global-route stages are mostly single-threaded repair and took as long as at eight
threads (R18: 954, 230, 1,540 and 3,440 s).

Clock tree
----------

From ``reports/cts_*.txt``:

==================================================  =============  =============
figure                                              R18            R19
==================================================  =============  =============
hold TNS before repair, SS and FF                   -32.2 ns       -32.1 ns
hold repair steps (each at its cap)                 4              4
hold buffers                                        4,427          4,428
SS setup, SS hold, FF hold after repair             +3.2, -1.6,    +3.2, -0.5,
                                                    -2.2           -2.2
input clock-gate groups stepped back down           1              1
==================================================  =============  =============

The first flop of each scan chain (a port register) is now taken from the register tree. Chains 0 to 6 start
between -7.8 and +19.8 ps of the ``core_clk`` mean (441.8 ps at SS), chain 7 at +14.5 ps of the ``fab_clk``
mean (``reports/cts_scan_chains.txt``). Chain 1 starts on ``res_clear_core[1]`` and chain 2 on
``res_set_frame[7]``, where R18 started both on reverse-map slot 132 behind its clock gate.

Global route
------------

From ``reports/global_route_*.txt``:

============================================  =====================  =====================
point in the stage (SS setup, FF hold)        R18                    R19
============================================  =====================  =====================
first global route, before repair             -47.6, -34.5           -46.1, -29.0
  hold TNS at FF before repair                -3.6 ns                -2.0 ns
round 1, repair's own last figure             +12.1, -10.1           +11.0, -13.0
round 1, after legalization and rerouting     +1.4, -21.9            +8.8, -19.4
round 2, repair's own last figure             +10.4, +3.9            +11.0, +3.1
round 2, after legalization and rerouting     -22.3, +1.2            +11.0, +3.1
round 3 (setup and slew), after rerouting     +10.4, -2.4            +11.0, -3.6
============================================  =====================  =====================

At the end: SS setup +11.0 ps, SS hold +12.2 ps, FF hold -3.6 ps (TNS -4.0 ps), the worst endpoint a scan link
between reverse-map slots with no cell on it (``u_rmap.g_bank[0].g_slot[38].value_q[2]`` to
``g_slot[59].value_q[2]``, capture clocked 40.9 ps later at FF); no overflow, no slew, capacitance or fanout
violation; 3,444 cells added by the stage; 922 mm of global routes.

==================================================  =============  =============
probe on ``global_route.odb``                       R18            R19
==================================================  =============  =============
hold buffers                                        8,318          7,785
instances                                           n/r            79,962
cell area, window x 0-20, y 20-40 (hold buffers)    85% (592)      84% (537)
cell area, window x 0-20, y 40-60 (hold buffers)    88% (n/r)      87% (372)
==================================================  =============  =============

Port registers on the global routes (probe, SDC read after the estimate, 2,004 registers behind the data ports):
none is more than 62.5 ps from its clock's mean arrival at SS. The output registers ``pt_req_wdata`` and
``pt_req_tag`` are the earliest (-57.3 ps at SS, -31.7 ps at FF), and the latest is the last flop of scan chain 1
(``u_rmap.g_bank[0].g_slot[155].value_q[7]``, ahead of ``scan_out[1]``, +39.6 ps at SS). In R18 the first flops of chains 1 and 2 were +64.7 ps.

.. image:: r19_global_route.png

Detailed routing
----------------

Violations after each iteration (twelve threads, a trial of at most three threads beside it), from
``logs/route.log``:

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
iteration   0        1        2        3        4        5        6        7        8        9        10
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
R18         45,460   14,979   14,599   4,772    3,236    2,333    1,999    1,836    1,620    1,376    969
R19         43,137   14,571   13,353   4,131    2,277    1,816    1,432    1,267    1,065    897      688
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

R19 went on to 553, 451, 394, 394, 283, 252 and 252 after iterations 11 to 17 (R18: 761, 727, 664, 566 after
11 to 14). It was stopped there by the end of its first session, and resumed from its global-route checkpoint at
the same commit in the next (the same ``make signoff THREADS=12`` in the same clone; the content-based stamps
started it at the route stage). The resumed routing gave the same count after every iteration up to 17, and went on to 167, 129
and 100 after iterations 18 to 20. From iteration 13 on, most iterations ran on about one thread (cpu time close
to elapsed time in the ``DRT-0267`` lines of ``logs/route.log``), on the few tiles left at x 0-20, y 30-40 um: 12,
18, 19, 17, 10, 21 and 32 minutes for iterations 13 to 19 (iterations 0 to 3 took about 55 minutes, 4 to 12
six to nine minutes each). At that rate the last iterations, the ECO, finish and sign-off run do not fit in what is
left of a session, so R19 was stopped during iteration 21 and is no longer the release run; see trial T6 below. The report after the fifth iteration
(``reports/route_drc.rpt-4.rpt``) still puts 1,613 of its 2,277 violations in the 20 um window at x 0-20,
y 20-40 um, and 2,233 west of x 30 um (1,038 end-of-line keep-out, 477 shorts; M2 to M4 mostly).

Clock buffers in the west window
--------------------------------

Probe on R19's ``cts.odb``: of the 289 clock buffers in the window at x 0-20, y 20-40 um, 267 stand behind clock
gates, most of them on reverse-map slot clocks. The tree builder gives each of the 512 slot gates (nine flops
each) a first buffer that drives two leaf buffers, which drive four or five flops each. Removing that first buffer,
so that the gate drives its two leaf buffers (probe, placement estimates, no repair after it), removes 512 clock
buffers and nets, keeps the slot flops' median arrival at SS (487.3 to 487.4 ps) and takes their worst clock slew
from 48.0 to 51.3 ps at SS; hold TNS over all scenes went from -0.3 to -1.5 ns against the hold buffers already
in place, which the stage's hold repair would meet again. Gates driving their flops with no buffer at all (ICGx3)
gave 130.8 ps of clock slew, so that is not an option.

Trial T6 put the first-buffer removal into the clock-tree stage (after the tree, before the buffer sizing) from
R19's placement at three threads. It stopped twice with a segmentation fault in ``repair_design`` (in
``dbNetwork::findFlatDbNet``), once with the edits made through odb and once through the timer's network edit
commands, later in the stage after the scan chains are reordered. The same removal and ``repair_design`` on R19's
finished ``cts.odb`` ran clean, and so did ``repair_design`` on the trial's own database written just before it
(``before_repair.odb``, loaded in a new session): the fault lies in the session's state, not in the netlist, most
likely in what the resizer keeps of the buffers that the tree builder made. The second form of the trial below does the
removal in a session of its own.

Trial T6, second form: the tree in a stage of its own
-----------------------------------------------------

The tree is built in a stage of its own (``flow/clock_tree.tcl``), which writes ``clock_tree.odb`` and beside it
the SRAM clock pins that it took off the clock net. The clock-tree stage (``flow/cts.tcl``) loads that database in
a new session and first removes, through odb, the first buffer of each gated subtree that drives at most two leaf
buffers and 16 registers. From R19's placement (the same ``place.odb``), stages run by hand with R19's cell lists
at three threads: tree 84 s, clock-tree stage 1,651 s, global route 2,840 s, no segmentation fault, 512 first
buffers removed. Figures from the stages' reports, and probes on ``global_route.odb``:

=================================================  ==================  =================
figure                                             R19                 T6
=================================================  ==================  =================
clock tree: hold TNS before repair, all scenes     -32.1 ns            -67.2 ns
clock tree: hold repair steps (each at its cap)    4                   5
clock tree: hold buffers                           4,428               5,535
clock tree: SS setup, SS hold, FF hold (ps)        +3.2, -0.5, -2.2    +3.1, -0.3, -1.0
clock buffers sized down behind gates (to x4, x8)  1,390, 1,188        940, 1,124
global route, before repair: SS setup, FF hold     -46.1, -29.0        -44.7, -21.7
global route, end: SS setup, SS hold, FF hold      +11.0, +12.2, -3.6  +12.5, +9.4, +9.2
cells added by the global-route stage              3,444               3,283
hold buffers, instances (probe)                    7,785, 79,962       8,795, 80,395
x 0-20, y 20-40: area (hold, clock buffers)        84% (537, 289)      81% (566, 190)
x 0-20, y 40-60: area (hold buffers)               87% (372)           88% (507)
port registers, worst against the mean at SS       -57.3 ps            -54.7 ps
=================================================  ==================  =================

At the end of T6's global route every scene meets setup and hold, and every port register lies within 62.5 ps of
its clock's mean (2,004 registers, probe). The cost is hold buffers. By the sink that each chain of them ends on
(probe on both databases), those ending on an input port buffer went from 1,189 to 2,021 and those into the SEC-DED
decoders' inputs from 260 to 490, while those into reverse-map slots went only from 3,301 to 3,428. In the
clock-tree stage's worst hold path (``reports/cts_hold.txt``, an input of ``pt_rsp_rdata``) the input's reference
arrival fell by 13.7 ps (253.8 to 240.1 ps) and the capture register's by 5.3 ps; why the reference moved is not
read yet.

T6's detailed routing (``flow/route.tcl`` at twelve threads, beside R19's last iterations, which used about one
thread) converged much faster than R19's and ended with no violation after iteration 14 (``detailed_route`` 1 h 19 min in
all; the stage, with extraction, from 13:59 to 15:26 by the clock). Violations after each iteration:

=========  ======  ======  ======  ======  ======  ======  ======  ======
iteration  0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
R19        43,137  14,571  13,353  4,131   2,277   1,816   1,432   1,267
T6         40,499  13,033  11,568  2,341   834     520     323     216
=========  ======  ======  ======  ======  ======  ======  ======  ======

=========  ======  ======  ======  ======  ======  ======  ======
iteration  8       9       10      11      12      13      14
=========  ======  ======  ======  ======  ======  ======  ======
R19        1,065   897     688     553     451     394     394
T6         175     116     62      19      10      10      0
=========  ======  ======  ======  ======  ======  ======  ======

The report after iteration 4 (``reports/route_drc.rpt-4.rpt``) puts 508 of its 834 violations in the window
x 0-20, y 20-40 um (R19 1,613 of 2,277), 401 of them in the bin x 10-20, y 30-40 um; 377 end-of-line keep-out, 175
shorts, M2 to M4 mostly. The window held the last violations, but far fewer, and the router cleared them.

After routing and extraction (``reports/route_slack.txt``, 0 router markers): SS setup -15.3 ps (TNS -20.3), SS
hold -22.7 ps (TNS -86.0), FF hold -12.3 ps (TNS -44.1), before the ECO stage.

The ECO stage (``flow/eco.tcl``, twelve threads) was started by hand on T6's routed database near the end of the
session. Its timing steps, from ``reports/eco_*.txt``: 31 flavour swaps for setup (SS setup -15.3 to +14.6 ps),
29 for hold (FF hold -12.3 to -6.2 ps), then 21 hold buffers in two rounds, to SS hold +3.0, TT hold +3.6 and FF
hold +2.4 ps, the worst endpoints scan inputs of reverse-map slots. The slew repair took 104 pins over their
limit after routing to 32 in three rounds; the 32 left are on one net of 85 loads whose driver ``wire5305`` is
already at the largest buffer (BUFx16f to BUFx24). That net is part of ``scan_en``'s distribution (probe on
``route.odb``): the port's input buffer feeds a chain of five BUFx16f buffers, each driving 35 to 85 scan-enable
pins of reverse-map slot flops as well as the next buffer, so ``scan_en`` needs a buffer tree with a fanout limit
ahead of routing rather than larger drivers. Global
routing then routed 50 nets again, and the detailed router reported 7,070, 971, 645 and 256 violations after
its iterations 0 to 3 (``reports/eco_route_1.log``); it was still running at the end of the session, so T6 has no ECO'd, GDS or sign-off figures.

.. image:: t6_global_route.png

The flow takes T6's form from commit 0d9e8f2 on, since at global route it met every scene that R19 missed and its
routing ended clean after iteration 14, where R19's still had 129 violations after iteration 19. T6 itself is a trial, run by hand: it has no ECO, GDS or
sign-off figures, and the release run is the next ``make signoff`` of a commit with this flow.
