R04: first clock tree and global route (failed)
===============================================

``make cts`` and ``make route`` (``flow/backend.mk``) with 6 threads on a copy of R02's placed database. Both corners
are loaded in one session (``flow/corners.tcl``), setup judged at SS and hold at SS and FF, with placement-based
parasitics. The run reached the clock tree. Global routing did not converge and was stopped, so there is no routed
database, DRC count or GDS.

Clock tree
----------

The tree was built from LVT BUFx4, BUFx8 and BUFx12 cells with clock wires estimated on M5. The SRAM clock pins were
taken off before the build and each SRAM was given its own BUFx8 leaf buffer afterwards, since hanging a 25 fF SRAM
clock pin straight on a leaf net pushed that leaf's flops to about 600 ps.

==================================  =====================================
figure (SS unless noted)            value
==================================  =====================================
``core_clk`` register latency       392 to 451 ps (mean 426)
``core_clk`` register latency, FF   mean 250 ps
SRAM clock latency                  449 to 478 ps, 23 to 52 ps late
``fab_clk`` latency                 138 to 149 ps
setup WNS before repair             -26 ps (one endpoint)
hold WNS before repair, SS / FF     -95.8 ps / -82.9 ps
hold TNS before repair, SS / FF     -110.7 ns / -107.3 ns
setup WNS after repair              +14.2 ps, TNS 0
hold WNS after repair, SS / FF      -56.8 ps / -65.3 ps
hold TNS after repair, SS / FF      -23.6 ns / -35.3 ns
hold buffers added                  12,023 (RSZ-0064: not every check fixed)
cells after the stage               82,723
off-list cells, SLVT share          0, 0.43%
==================================  =====================================

Diagnosis. Hold TNS fell from -108 ns to about -39 ns within the first 6,000 buffers and then stayed there. What
remains is on the SRAM write data inputs (staging-buffer ``wdata_in`` and PTE-cache ``wd_in``), which need 50 ps of
hold in the kit's model, with the SRAMs clocked 23 to 52 ps after the registers that drive them. Every buffer that FF
hold needs is worth about twice as much delay at SS, so repair then eats setup slack.

Global route
------------

Global routing ran three rounds of 50 congestion iterations in 23 minutes without clearing its overflow and dropped
the double-spacing rule from 179 clock nets. It was stopped. The likely causes are the 12,000 hold buffers in the SRAM
pin channels, the non-default rule on all 4,148 clock nets, and the 0.25 layer adjustment on top of the straps.

Next run
--------

* Clock the SRAMs 20 to 40 ps ahead of the registers that feed them (feed net chosen by measured arrival), which is
  the main lever on the hold endpoints that repair cannot fix and on the buffer count.
* Non-default rule on the root nets only, and no dummy clock loads (1,566 were added, which serve no function).
* Cap hold repair at the plateau, then judge global-route overflow again.
* Miss-port registers behind clock gates arrive up to 87 ps after the mean, beyond the 5% (62.5 ps) that sign-off
  allows at port registers.

Not run: detailed routing, fill, GDS, extraction, power and IR drop.
