T8: input-register feed nets limited by slew
============================================

T8 ran the clock-tree and global-route stages of commit 0e1892d by hand at three threads, from R21's placement and
tree (``place.odb`` and ``clock_tree.odb`` of R21, the repaired RTL), while R21 went on routing. All figures are the
flow's own, on placement or global-route parasitics with the SRAMs on their typical-only views: estimates.

Cause
-----

R21's clock-tree stage fed 19 groups of free ``pt_rsp_*`` input registers (62 flops) from one register-tree net,
``clknet_2_3_0_core_clk_regs``, beside the leaf buffers of three staging SRAMs and a port leaf, to clock them
ahead of the mean. Nothing limited the load that a feed net took on (``reports/cts_electrical.txt`` of R21):

::

  clkbuf_port_2/A                       320.00  391.74  -71.74 (VIOLATED)
  clkbuf_sram_2/A                       320.00  382.75  -62.75 (VIOLATED)

On the global routes the same pins were at 683.8 and 677.2 ps, 66 clock pins were over the limit, the staging
SRAMs' write clocks arrived about 230 ps after the mean at FF, and hold at FF was -31.3 ps on their write enables
after all three repair rounds. The late ``pt_rsp_*`` registers also drew 3,987 hold buffers in the first round,
most behind the east pin edge, where R21's detailed routing later kept most of its violations.

Fix and result
--------------

A group now also steps back down its branch where its feed net is over 80 ps at SS at any sink.

=================================================  ======================  ======================
figure                                             R21                     T8
=================================================  ======================  ======================
groups stepped back                                2                       49
clock-tree stage: pins over an electrical limit    28 (all clock pins)     0
clock-tree stage: hold TNS before repair           -112.6 ns               -87.2 ns
clock-tree stage: SS setup, SS hold, FF hold       +5.1, -7.4, -6.4        +4.5, -2.9, -3.1
global route before repair: FF hold, TNS           -142.1 ps, -36.9 ns     -25.8 ps, -2.3 ns
first round: hold buffers                          3,987 (at the cap)      1,319
end of stage: SS setup, SS hold, FF hold           +10.6, -1.3, -31.3      +11.2, -50.0, -30.2
end of stage: slew pins                            66                      5
=================================================  ======================  ======================

The feed nets are fixed, but T8 ended with a new miss. After the second repair round met hold at its 10 ps margin,
its legalization and rerouting left reverse-map slot 102 of bank 0 clocked about 163 ps late at SS. That slot's
gate is at x 13.4 um in the west window, and its two subtree buffers are 23 um apart. The SI links into its flops
missed hold by up to 50.0 ps at SS and 30.2 ps at FF, and slot 56's gated subtree was over the slew limit. Both
edits ahead of the second round had added cells to the same windows: 912 BUFx6f on 420 scan_en nets (every net of
the distribution with more than 24 loads, most with 38 to 48) and 256 scan-link buffers. In R20, without them,
hold at the end of the global-route stage was +9.4 ps at SS and +9.2 ps at FF. Next:

- split only the scan_en nets that are near the slew limit at global route (R20 had 93 slew pins after routing,
  from a handful of nets), in place of all 420;
- lock the other cells while those edits are legalized, as the ECO does, so that no clock buffer moves.

T9: the two next steps
----------------------

T9 ran the global-route stage of the working tree after commit fad927e on T8's clock-tree database, at three
threads, with both steps above: only scan_en nets over 160 ps at SS are split, and the scan edits are legalized with
every other cell locked.

=================================================  ======================  ======================
figure                                             T8                      T9
=================================================  ======================  ======================
scan_en nets split, buffers                        420, 912                5, 18
far scan links buffered                            136, 120                136, 93
round 2 after its repair: SS hold, FF hold         +12.6, +10.0            +12.1, +9.2
round 2 after legalization and routing again       -50.0, -30.2            -116.1, -53.8
end of stage: slew pins                            5                       4
=================================================  ======================  ======================

So the scan edits were not the cause. The second round's own legalization, which moves every cell, and the routing
of the nets it moved left one reverse-map slot's clock late in both trials (slot 102 in T8, slot 49 in T9). In T9 the
slot's gate, an ICGx1, drives its two subtree buffers on a net at 382.3 ps of slew on the global routes
(``reports/global_route_electrical.txt``), so the slot's flops are clocked about 212 ps after the mean at SS. The
resizer does not repair clock nets. Next: find why the second round moves those slots' cells and reroutes their
gated clock nets, and give a slot gate whose output net is long a stronger drive or its first buffer back.
