R05: second clock tree, SRAMs clocked ahead of their feeders
============================================================

``make cts`` with 8 threads on a fresh copy of R02's placed database, after the changes that R04 called for. The run
reached the clock tree and stopped before global routing, because hold was not yet within a few ps.

Changes
-------

* Each SRAM's leaf buffer is fed from the register-tree net whose measured SS arrival comes nearest 30 ps ahead of the
  SRAM's earliest feeding register, corrected twice after measuring.
* Non-default rule on root nets only, and no dummy clock loads.
* Hold repair in steps of about 1,000 buffers, at most six, stopping early when a step gains under 2 ns.

Before and after
----------------

==========================================  ======================  ======================
figure (SS unless noted)                    R04                     R05
==========================================  ======================  ======================
``core_clk`` register latency               392 to 451 ps           356 to 473 ps
SRAM lead over its earliest feeder          -23 to -52 ps           +5.7 to +48.9 ps
                                                                    (free queue -21.8 ps)
setup WNS after repair                      +14.2 ps                +4.3 ps, TNS 0
hold WNS after repair, SS / FF              -56.8 / -65.3 ps        -14.2 / -13.4 ps
hold TNS after repair, SS / FF              -23.6 / -35.3 ns        -3.4 / -20.2 ns
hold buffers                                12,023                  6,519 (stopped by the cap)
dummy clock loads                           1,566                   0
nets with the non-default rule              4,148                   1,388
off-list cells, SLVT share                  0, 0.43%                0, 0.00%
==========================================  ======================  ======================

The SRAM write-data endpoints that R04 could not fix now hold under 1 ns of TNS. At FF the remaining misses are 3,427
scan inputs (SI, -16.6 ns), 603 data inputs (-3.5 ns) and about 120 SRAM inputs (worst about -10 ps). Repair was still
gaining 16 ns a step when the cap stopped it.

Next run
--------

* Scan-shift hold at the source: stitch the chains so that consecutive flops share a clock leaf, ordered by arrival,
  which should remove most SI misses without buffers.
* SRAM feeders taken from the launching registers of the worst hold paths to each SRAM input. The free-queue SRAM is
  still clocked late, because the correction settled on a high-level trunk net.
* Then judge the repair cap again and route once hold is within a few ps with under about 4,000 buffers.
* Port-register skew against sign-off's allowance at port registers was not measured.
