R17: input port registers clocked ahead of the mean
===================================================

R17 is ``make signoff THREADS=8`` in a clean clone, started at commit 5ac8103 and resumed at commit 235a92e from
the clock-tree stage, whose script was the only input that changed (the stages before it were rebuilt from the
same inputs and their stamps matched). Trial T2 runs the clock-tree and global-route stages of commit 36d7d38
from R16's placement at four threads beside it. Figures at the clock tree and global route are the flow's own
(placement or global-route parasitics, SRAMs on their typical-only views): estimates.

Cause
-----

An input's minimum delay (0) counts from the early latency of the reference register at the mean, and its
register's hold from its own late latency. The reference path and the capture path part at the clock port, so
there is no reconvergence credit. On R16's clock tree, for ``pt_rsp_rdata[60]`` at FF:

::

  245.8 ^ u_walker.g_leaf[0].pte_q[33]$_DFF_P_/CLK (reference, early)
  328.6   data arrival time (7 BUFx2, 5 of them hold buffers)
  291.9 ^ pt_rsp_rdata_q[60]$_DFF_P_/CLK (capture, late)
    8.0   clock uncertainty
    4.7   library hold time
   24.0   slack (MET)

A register at the mean therefore needs about 45 ps of data path at FF, of which the pin and its port buffer give
about 13 ps. R16's tree put 3,526 hold buffers between the input pins and their registers, three to six behind
each pin, and they crowd the pin edges where detailed routing stalled.

Fix
---

Input port registers are clocked 35 ps at SS ahead of the mean (``input_lead``, 25 ps from commit 0f36b4f), within
the 62.5 ps port skew limit. The registers behind a clock gate of their own move with the gate, and the free input registers of one leaf
net move together. Each group is fed from its own branch of the built tree, one or more buffers up, chosen by the
measured arrivals at those buffers, and one timing update measures every group after each round. A group whose
earliest register lands more than 50 ps ahead of the mean at SS or FF steps back down its branch.

Two earlier forms failed. Feeding the input clock gates from register-tree nets by a guessed stage delay (trial C1)
left them 70 ps before to 37 ps after the target. Measuring each candidate net in turn (a full timing update for
each, about 45 s) found no nearby register-tree net earlier than the gates' own branch, and took two to three
minutes a gate. Leaf buffers for the free input registers, fed like the port-leaf buffers (R17 as first started),
put them 333 to 474 ps at SS against a target of 407 ps.

Clock tree
----------

``reports/cts_input_gates.txt`` of R17 (before the step back down, commit 235a92e):

::

  group                                      flops  mean_ss before_ss  after_ss before_ff  after_ff level
  u_miss.g_port\[2\].u_port_gate.u_icg          63    442.0      13.1     -15.8       7.3      -9.3     1
  u_miss.g_port\[5\].u_pin_gate.u_icg           20    442.0       8.4     -39.0       4.7     -23.1     2
  u_mover.u_in_gate.u_icg                      288    442.0       2.3     -20.9       3.1      -9.9     1
  clknet_leaf_182_core_clk_regs                  2    442.0      10.2     -90.1       4.8     -53.2     3

The last row is a port skew miss, which the step back down (commit 36d7d38) removes: on R16's tree that commit's
step ends every input group between -48.1 and -15.8 ps at SS, the 1,123 registers at -16.4 ps on average at FF,
in 320 s.

==================================================  =============  =============
figure (reports/cts_*.txt, probes on cts.odb)       R16            R17
==================================================  =============  =============
input port registers, mean offset at SS / FF        -9.1 / -4.4    -31.3 / -16.5
hold TNS before repair, SS and FF                   -87.4 ns       -60.8 ns
hold repair steps (each at its cap)                 6              5
hold buffers                                        6,742          5,576
hold buffers behind the input pins                  3,526          2,568
cells added by the stage                            10,232         9,063
SS setup, SS hold, FF hold after repair             +3.1, +4.1,    +1.4, +0.5,
                                                    +1.1           -0.4
cell area in the 20 um window at x 0-20, y 20-40    83%            77%
==================================================  =============  =============

Behind the input pins, by port group: ``mem_in_data`` 1,219 to 888, ``miss_req_vpn`` 997 to 707,
``miss_req_evict_frame`` 641 to 416, ``pt_rsp_rdata`` 249 to 259. The page-table response registers gained at SS
but hardly at FF, since their new feeds are upper tree nets whose long wires do not scale with the corner. At
about 11.5 ps a buffer at FF, the 10 ps hold margin of the stage's repair is one buffer on every pin that needs any.

Global route
------------

From ``reports/global_route_*.txt`` (2,627 s at eight threads, beside trial T2 at four):

============================================  =====================  =====================
point in the stage (SS setup, FF hold)        R16                    R17
============================================  =====================  =====================
first global route, before repair             -38.5, -38.7           -37.3, -52.1
round 1, repair's own last figure             +11.2, -15.7           +10.1, -33.5
round 1, after legalization and rerouting     +10.4, -40.3           -0.3, -36.5
round 2, repair's own last figure             +10.4, -27.1           +10.4, +10.0
round 2, after legalization and rerouting     -191.1, -24.9          -241.7, +9.4
round 3 (setup and slew), after rerouting     n/r                    +10.4, -19.6
============================================  =====================  =====================

At the end SS setup is +10.4 ps, SS hold +12.3 ps, FF hold -19.6 ps (TNS -53.3 ps, a few endpoints), 2 pins are
over the slew limit (``hold7961/A`` at 369.8 ps against 320 ps), and there is no overflow. R16 had no third round,
so its end was round 2's. The worst FF hold path is a scan link between reverse-map slots, whose capturing flop is
clocked at 380.3 ps at FF against 287.2 ps for the launching one after round 3's rerouting.

The hold gained at the clock tree was given back in part. Hold buffers behind the input pins went from 2,568 to
3,368 in the global-route stage (R16: 3,526 to 3,592), and all hold buffers from 5,576 to 9,630 (R16: 6,742 to
9,528). Measured on the global routes, the input port registers stay ahead of the mean (-32.5 ps at SS, -17.0 ps
at FF on average), so the added buffers do not come from the registers' clocks moving back. At the end of the
stage the least hold slack of any input path at FF is +25.9 ps (``miss_req_evict_frame[97]`` into
``u_miss.g_port[4].evict_frame_q[17]``, reference ``u_rmap.g_bank[0].g_slot[110].value_q[0]`` early at 255.4 ps
against a mean of 273.2 ps), where the tree stage's database gave +8.0 ps on its own parasitics. So the stage's
repair overshoots on the inputs: it mends them on the first global routes (hold TNS -7.8 ns at FF before repair,
R16 -2.0 ns) and rerouting then gives the time back. Why the first global routes read the input paths so much
shorter was not found. The window at x 0-20, y 20-40 um holds 695 hold
buffers at 83% cell area, as in R16.

.. image:: r17_global_route.png

Trial T2
--------

T2 is commit 36d7d38's clock-tree stage (with the step back down) from R16's placement, at four threads (1,521 s).
``reports/cts_*.txt``: SS setup +1.5 ps, SS hold +0.5 ps, FF hold -0.4 ps (TNS -1.5 ps) after repair, 5,576 hold
buffers (five capped steps, hold TNS before repair -60.0 ns), 2,567 of them behind the input pins. Four groups
stepped back down; the 1,123 input registers in the groups end -13.2 ps from the mean at FF on average, the
earliest 47.8 ps ahead at SS.

T2's global route (3,135 s at four threads, beside R17's routing) ends with no overflow at +10.9 ps of setup at SS,
+12.9 ps of hold at SS and -4.4 ps of hold at FF on one endpoint, with 15 pins over the slew limit: the best
global route of the block so far (round 2 after rerouting: -105.4 ps, which round 3 mends). It holds 9,579 hold
buffers, 3,400 of them behind the input pins, so here too the stage gave back what the tree stage saved.

On T2's global routes the input port registers are 31.6 ps at SS and 16.3 ps at FF ahead of the mean on average,
but ``u_miss.port_full[7]`` is 69.9 ps ahead at SS, over the port skew limit. It was 60.7 ps ahead on the tree
stage's final database, after the legalization and repair that follow the step, and about 50 ps when the step
measured it; the inputs drift by up to 16 ps from the tree to the global routes. Commit 0f36b4f therefore aims at
25 ps and steps a group back above 40 ps. No run has that setting yet.

On T2's global routes every one of the 1,093 input paths into the miss, memory and page-table response registers
has at least +22.4 ps of hold at FF (``report_checks -path_delay min -format end`` from those inputs, with
``estimate_parasitics -global_routing``): 648 of them between +30 and +40 ps, 198 between +40 and +50 ps
and 110 above +50 ps, against the stage's 10 ps margin. At about 11.5 ps a buffer, one or two hold buffers behind
most input pins are surplus once the stage ends.

At the other end, the output registers ``sd_req_frame[14]`` and ``miss_rsp_valid[5]`` are 57.3 and 57.4 ps after
the mean at SS on T2's global routes, 5 ps inside the limit.

Detailed routing
----------------

Violations after each iteration (eight threads, trial T2 beside it):

==========  =======  =======  =======  =======  =======  =======
iteration   0        1        2        3        4        5
==========  =======  =======  =======  =======  =======  =======
R14         47,840   16,827   17,086   6,720    4,880    3,951
V6 (R15)    43,658   12,380   11,430   2,863    1,481    1,025
R16         50,926   19,652   19,125   8,835    6,973    5,531
R17         48,021   17,710   16,488   6,287    4,748    3,988
==========  =======  =======  =======  =======  =======  =======

Iterations 0 to 5 took 24, 25, 16, 10, 6 and 6 minutes (T2 shared the machine until iteration 1). R17 converges
better than R16 and about like R14, not like V6, and its routing was still running when this record was written.

What failed or went unchecked
-----------------------------

* R17's detailed routing had not ended when this record was written, so R17 has no routed, ECO, GDS or sign-off
  figures, and its slack and hold are the global route's.
* R17 ran the input step without the step back down: ``pt_rsp_rdata_q[35]`` was 93.1 ps ahead of the mean at SS on
  its clock tree and 96.9 ps on its global routes, over the 62.5 ps port skew limit. Commit 36d7d38 adds the step;
  no routed run has it yet.
* The global-route stage's hold repair overshoots on the input paths (above), and gave back most of the hold
  buffers that the tree stage saved. Its cause was not found.
* The ECO stage's rule for many markers (the wires stay above 200 named nets) has not run yet.
* The page-table response registers gained little at FF (their new feeds are upper tree nets with long wires).
