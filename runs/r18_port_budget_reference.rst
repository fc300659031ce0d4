R18: port budgets read against the routed clock tree
====================================================

R18 is ``make signoff THREADS=8`` in a clean clone, started at commit 91788ee and resumed at commit a5580ba from
the global-route stage: the stages up to the clock tree ran at 91788ee, and a5580ba changes only the global-route,
routing, ECO and finish stages, so the clock tree's stamps matched. Figures at the clock tree and global route are
the flow's own (placement or global-route parasitics, SRAMs on their typical-only views): estimates.

Cause of the surplus input hold buffers
---------------------------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC chooses (``at_mean_arrival``)
at the moment it is read. Every stage after the clock tree loaded its database and read the SDC before any
parasitics existed, so the reference was chosen on arrivals without wires. On R18's clock-tree database
(``cts.odb``, placement estimates, probe run by hand at four threads):

==========================================  =================================  =================================
reference chosen                            at load, before parasitics         SDC read again after them
==========================================  =================================  =================================
``core_clk`` reference register             ``u_miss.g_port[4].slot_q[0]``     ``u_miss.g_entry[9].writable_q``
SS hold, WNS / TNS                          -18.7 / -841.1 ps                  -1.6 / -1.6 ps
FF hold, WNS / TNS                          -23.3 / -7,333.8 ps                -9.5 / -336.9 ps
==========================================  =================================  =================================

The early reference made every input path read short at FF, and the global-route stage's hold repair added one or
two buffers behind most input pins that sign-off, which reads the SDC after its extraction, does not need (R17:
2,568 to 3,368 behind the pins at global route, and every input path at +22.4 ps or more at FF on T2's global
routes against the 10 ps margin). The clock-tree stage already read the SDC again after its estimates, and the
hand-off views read it after their SPEF.

Fix (commit a5580ba): the global-route stage reads the SDC again after each estimate from the global routes, and
the routing, ECO and finish stages after each extraction.

Clock tree (commit 91788ee, input lead 25 ps, limit 40 ps)
-----------------------------------------------------------

From ``reports/cts_*.txt`` and the window probe on ``cts.odb``:

==================================================  =============  =============
figure                                              R17            R18
==================================================  =============  =============
input port registers, mean offset at SS / FF        -31.3 / -16.5  -20.8 / -11.8
earliest input register at SS                       -93.1          -37.3
groups stepped back down                            n/a            1
hold TNS before repair, SS and FF                   -60.8 ns       -32.2 ns
hold repair steps (each at its cap)                 5              4
hold buffers                                        5,576          4,427
SS setup, SS hold, FF hold after repair             +1.4, +0.5,    +3.2, -1.6,
                                                    -0.4           -2.2
cell area in the 20 um window at x 0-20, y 20-40    77%            78%
==================================================  =============  =============

Global route (commit a5580ba)
-----------------------------

From ``reports/global_route_*.txt`` (3,440 s at eight threads):

============================================  =====================  =====================
point in the stage (SS setup, FF hold)        R17                    R18
============================================  =====================  =====================
first global route, before repair             -37.3, -52.1           -47.6, -34.5
  hold TNS at FF before repair                -7.8 ns                -3.6 ns
round 1, repair's own last figure             +10.1, -33.5           +12.1, -10.1
round 1, after legalization and rerouting     -0.3, -36.5            +1.4, -21.9
round 2, repair's own last figure             +10.4, +10.0           +10.4, +3.9
round 2, after legalization and rerouting     -241.7, +9.4           -22.3, +1.2
round 3 (setup and slew), after rerouting     +10.4, -19.6           +10.4, -2.4
============================================  =====================  =====================

The first R18 global route, started at 91788ee before the fix and stopped after its first estimate, read FF hold
at -49.1 ps (TNS -9,363.4 ps) where the fixed stage read -34.5 ps (TNS -3,641.4 ps) on the same routes.

At the end: SS setup +10.4 ps, SS hold +8.5 ps, FF hold -2.4 ps on one endpoint (a scan link between reverse-map
slots, ``u_rmap.g_bank[0].g_slot[212].value_q[5]`` to ``g_slot[189].value_q[0]``), one pin over the slew limit
(``hold9568/A``, 333.3 ps against 320 ps), no overflow, 3,987 cells added by the stage.

==================================================  =============  =============
probe on ``global_route.odb``                       R17            R18
==================================================  =============  =============
hold buffers                                        9,630          8,318
hold buffers behind the input pins                  3,368          2,110
cell area, window x 0-20, y 20-40                   83%            85%
cell area, window x 0-20, y 40-60                   n/r            88%
==================================================  =============  =============

With the SDC read again, the FF hold slack at the outputs of the 2,110 input-path hold buffers lies between
0 and +30 ps for 1,922 of them (1,178 between +10 and +20 ps), so the surplus is gone: a greedy removal that keeps
the 10 ps margin and 3 ps more at SS and FF would take 146 of them off, which was not done.

The west windows did not thin out: the hold buffers there are on the scan links between reverse-map slots (the
repair's worst endpoints all through the stage), not on input paths. The window at x 0-20, y 20-40 um holds 592
hold buffers (240 after the clock tree), 477 flops, 289 clock buffers and 68 clock gates.

Port registers on the global routes (probe, SDC read after the estimate): the first flops of scan chains 1 and 2
(``u_rmap.g_bank[0].g_slot[132].value_q[0]`` and ``[6]``, behind ``scan_in[1]`` and ``scan_in[2]``) are 64.7 and
64.8 ps after the mean at SS, over the 62.5 ps port skew limit (the clock-tree stage chose them 1.7 ps from the
mean on its own estimates). The output registers ``pt_req_wdata`` and ``pt_req_tag`` are up to 55.9 ps ahead.

.. image:: r18_global_route.png

Detailed routing
----------------

Violations after each iteration (eight threads; a four-thread trial beside it part of the time), from
``logs/route.log``:

==========  =======  =======  =======  =======  =======  =======  =======
iteration   0        1        2        3        4        5        6
==========  =======  =======  =======  =======  =======  =======  =======
V6 (R15)    43,658   12,380   11,430   2,863    1,481    1,025    857
R17         48,021   17,710   16,488   6,287    4,748    3,988    n/r
R18         45,460   14,979   14,599   4,772    3,236    2,333    1,999
==========  =======  =======  =======  =======  =======  =======  =======

R18 went on to 1,836, 1,620, 1,376, 969, 761, 727, 664 and 566 after iterations 7 to 14 (V6: 776, 671, 520, 369
after 7 to 10), and was still running when this record was written.
The report after iteration 12 (``reports/route_drc.rpt-12.rpt``) has all 727 violations within x 0-20, y 20-50 um,
705 of them in the window above. Of the net names in its markers (one marker names two or more), 558 are repair
nets (the hold and repair buffers' ``netN``), 303 clock nets and 56 the supply rails.

Iterations 0 to 5 took 18, 21, 19, 13, 8 and 7 minutes. The report after the fifth iteration
(``reports/route_drc.rpt-4.rpt``) puts 2,439 of its 3,236 violations in the 20 um window at x 0-20, y 20-40 um
(1,040 in the 10 um bin at x 10-20, y 30-40) and 3,190 west of x 30 um; 1,428 are end-of-line keep-out and 759
shorts, on M2 to M4. The window is reverse-map bank 0 beside the miss input pins. Of its 592 hold buffers on the
global routes, 351 are on scan links (driven from a flop's QN) and 241 on input paths (``miss_req_vpn`` 115,
``miss_req_evict_frame`` 101, ``miss_req_ctx`` 13, ``miss_req_tag`` 9, ``miss_req_write`` 3).

Clock wires in the window
-------------------------

The wire capacitance of the 4,156 clock nets, estimated from placement (as the clock-tree stage times them) and
from the global routes of the same database (probe on ``global_route.odb``): over all nets the global routes carry
9 to 14% more, by group. But the nets with the largest growth are all reverse-map bank 0 slot subtrees, at two to
three times their placement estimate (``clknet_0_u_rmap.g_bank[0].g_slot[62].slot_clk`` 6.7 to 20.8 fF,
``g_slot[71]`` 9.0 to 23.5 fF): their global routes detour round the crowded window. Slot 132's first subtree
buffer drives two leaf buffers 36 um apart (at y 23 and y 59 um), 8.1 fF estimated and 16.4 fF routed, and the
slot's flops are clocked 38.5 ps later at SS on the global routes than the clock-tree stage timed them. Such drift
turns scan links between slots into hold misses, whose buffers crowd the window further, and moved the first flops
of chains 1 and 2 over the port skew limit (above).

Trials
------

* T3 and T3b: the clock-tree stage of commits fbd1b96 and 453050f from R18's placement (four threads). With the
  register tree preferred for the first flop of a chain (within 10 ps of the mean, then 20 ps, before a gated flop
  within 10 ps), chains 0, 1, 2 and 4 start on register-tree flops (chain 1: ``res_clear_core[1]`` at 19.8 ps after
  the mean, where R18 had a reverse-map slot flop); T3's tree otherwise equals R18's (4,428 hold buffers, SS setup
  +3.2 ps, FF hold -2.2 ps). T3b was stopped after the chain order, which was its purpose. No global route of it.
* T5: R18's global-route stage (commit a5580ba) from R18's clock tree with the clock nets routed on M4 to M7
  instead of M2 to M7 (four threads, about 52 minutes, beside R18's routing). From its ``reports/global_route_*.txt``
  and the probes:

  ============================================  =====================  =====================
  figure                                        R18 (M2-M7)            T5 (M4-M7)
  ============================================  =====================  =====================
  first global route, before repair             -47.6, -34.5           -37.1, -25.9
    hold TNS at FF before repair                -3.6 ns                -1.1 ns
  round 1, after legalization and rerouting     +1.4, -21.9            +10.7, -21.2
  round 2, after legalization and rerouting     -22.3, +1.2            +10.7, +4.3
  end: SS setup, SS hold, FF hold               +10.4, +8.5, -2.4      +10.7, +12.9, +4.3
  cells added by the stage                      3,987                  3,516
  hold buffers                                  8,318                  7,864
  hold buffers in window x 0-20, y 20-40        592 (351 scan links)   557 (310 scan links)
  cell area in that window                      85%                    84%
  slot 132 flops after the mean at SS           64.7                   40.1
  pins over the slew limit, overflow            1, 0                   1, 0
  ============================================  =====================  =====================

  The clock nets' wire capacitance is the same (11% over the placement estimate in all, 24 to 28 reverse-map bank 0
  slot nets at two times or more), so the gain is the lower resistance of the upper layers. The worst hold path at
  FF is an input, ``miss_req_evict_frame[4]`` into ``u_miss.g_port[0].pin_frame_q[4]`` (+4.3 ps). The port
  registers furthest from the mean are the outputs ``pt_req_wdata`` and ``pt_req_tag``, 56.1 ps ahead at SS.
  Commit cbbbc64 routes the clocks on M4 to M7. T5's detailed routing (four threads, beside R18's) had 44,239
  violations after its first iteration (R18: 45,460) when this record was written; nothing later of it was seen.
