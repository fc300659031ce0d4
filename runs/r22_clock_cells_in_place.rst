R22: clock cells kept in place at global route
==============================================

R22 is ``make signoff THREADS=12`` in a clean clone of main at commit 785e20d, the repaired RTL of R21 with the
clock-tree stage of commit 0e1892d (feed nets limited by slew, trial T8) and a global-route stage whose repair rounds
legalize every cell except the clock buffers and gates, which stay where the tree put them. The clone's build folder
was seeded with R21's checkpoints through the tree build (synthesis to ``clock_tree.odb``, with their stamps), whose
inputs are unchanged since R21's commit 4bb18f3; the make hashed them again and started at the clock-tree stage.
Figures up to global route are the flow's own, on placement or global-route parasitics with the SRAMs on their
typical-only views, so they are estimates.

Stage times (``logs/runtime.txt``, twelve threads): clock-tree stage 846 s, global route 2,086 s (R21: 873 s and
4,145 s).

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
routing resources used). The picture is ``r22_global_route.png``.

Detailed routing
----------------

Running.
