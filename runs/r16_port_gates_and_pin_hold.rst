R16: port clock gates on the registered ready, and the hold buffers behind the input pins
========================================================================================

R16 is ``make signoff THREADS=8`` from a clean clone at commit ac1553e, on the machine of R14 and R15 (15 cores,
47 GB). Trials G1 and E1 shared the machine with it at two to four threads. Figures at the clock tree and global
route are the flow's own (placement or global-route parasitics, SRAMs on their typical-only views): estimates.

RTL change
----------

The eight miss port registers' clock gates open on the registered ``miss_req_ready`` instead of
``miss_req_valid & miss_req_ready`` (``rtl/dcc_miss.sv``). The path from ``miss_req_valid[0]`` through its port's
clock-gate enable missed setup at SS in R10 (-13.6 ps after the ECO), R11, R14 and R15's trial V6 (-49.8 ps at
global route, the only failing endpoint), and three flow changes (port buffer sizing, a strong enable driver, the
port clock gates placed beside their ports) did not close it. The enable slacks of all 687 clock gates on V6's
global-route database (``estimate_parasitics -global_routing``): port 0 -49.8 ps, then the walker's stage-4 gate
+10.6 ps and request gate +36.5 ps; port 1 +68.4 ps. The register now samples the pins on every cycle that its port
is ready and holds the miss that was taken: it is read only through the arbiter, which grants full ports only, and
a full port is not ready.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` at commit c2ff7cb (the same RTL):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  coverage     3 of 3 items passed, 125 s
  PASS  bench        16 of 16 items passed, 134 s
  PASS  mutants      2 of 2 items passed, 532 s
  figures: bench_page_cycles=128 bench_hit_latency=7 bench_hit_cycles=1024 bench_walk_accepts_per_kcycle=44
  bench_scattered_hit_cycles=14158

The two surviving mutants are the ones listed in the design review (Mutants without a port test).

Synthesis and placement
-----------------------

==============================  ====================  ====================
figure                          R14 (ada1854)         R16 (ac1553e)
==============================  ====================  ====================
cells after synthesis           62,977                63,265
cell area after synthesis       15,972.6 um2          15,991.3 um2
SS setup after placement        +42.4 ps              +57.6 ps
design area after placement     17,600 um2, 59%       17,619 um2, 59%
==============================  ====================  ====================

Clock tree
----------

From ``reports/cts_*.txt``: SS setup +3.1 ps, SS hold +4.1 ps, FF hold +1.1 ps after repair; 6,742 hold buffers
(V6 5,554), 10,232 cells added. Hold TNS before repair was -87.4 ns over SS and FF (V6 -60.9 ns, R14 -66.3 ns), and
each of the six repair steps stopped at its cap (1.5% of the instances). No port register was more than 40 ps from
the mean arrival at SS outside a clock gate, so the port-leaf step added no buffer; 42 port registers outside that
window sit behind clock gates.

Global route
------------

============================================  =====================  =====================
point in the stage (SS setup, FF hold)        V6 (R15)               R16
============================================  =====================  =====================
first global route, before repair             -37.9, -27.0           -38.5, -38.7
round 1, repair's own last figure             n/r                    +11.2, -15.7
round 1, after legalization and rerouting     +0.6, -33.1            +10.4, -40.3
round 2, repair's own last figure             +10.6, -7.8            +10.4, -27.1
round 2, after legalization and rerouting     -49.8, -5.8            -191.1, -24.9
============================================  =====================  =====================

At the end SS hold is -11.8 ps, 43 pins are over the slew limit, there is no overflow, and the stage took about
30 minutes. The setup misses are miss inputs of port 2 into their port registers, for example
``miss_req_vpn[72]`` to ``u_miss.g_port[2].vpn_q[0]``: the port pin at (0, 51.5) um, then five buffers (three of
them hold buffers) that zig-zag between y = 27 and y = 49 um, two of the hold buffers driving 35.1 and 38.8 fF at
291 and 326 ps, for 690 ps from the pin to the register. The legalization after round 2 moved no cell more than
10.9 um; the wires are long because their routes detour round the crowded west edge.

Trial G1 (commit 9407687's global-route stage, from R16's clock tree, two threads) adds a third round that repairs
setup and slew on round 2's routes and adds no hold buffer: 6 cells resized, 87 buffers inserted, 3 removed;
repair's own figure +10.4 ps, and after legalization and rerouting -30.9 ps on one endpoint (TNS -30.9 ps), FF hold
-24.9 ps (TNS -134.7 ps), SS hold -11.8 ps, 8 slew pins. The remaining path is the same chain on
``miss_req_vpn[81]``, now with wire buffers.

The picture of R16's global-route database is ``r16_global_route.png`` (``scripts/dump_instances.tcl`` and
``scripts/layout_picture.py``, flip-flops coloured by unit).

Hold buffers behind the input pins
----------------------------------

The buffers between each input pin and its first non-buffer cell were counted on the databases
(``hold*`` instances only):

========================================  =============  =============  ================
inputs                                    R14 tree       R16 tree       R16 global route
========================================  =============  =============  ================
miss ports (west, 520 inputs)             1,230          1,843          1,888
memory data and ECC (east, 288)           542            1,367          1,368
page-table response (east, 71)            283            273            283
all inputs                                2,090          3,526          3,590
========================================  =============  =============  ================

At most six stand behind one pin. On R16's clock tree the register ``u_miss.g_port[2].vpn_q[9]`` is clocked 41 ps
after the input reference at FF (286.7 against 245.8 ps), and its input's minimum delay is 0, so it needs hold
buffers; the seven buffers on its input leave +63.1 ps of hold at FF and +167.7 ps at SS on that database. So the
pins' hold buffers come from input port registers clocked later than the mean arrival, and hold repair at the
clock-tree stage, with placement parasitics, overshoots. They crowd the pin edges, where the reverse-map slots
also lie on the west side.

Detailed routing
----------------

Violations after each iteration (eight threads; trials shared the machine):

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
iteration   0        1        2        3        4        5        6        7        8        9        10
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
R14         47,840   16,827   17,086   6,720    4,880    3,951    3,324    3,028    2,685    2,336    1,754
V6 (R15)    43,658   12,380   11,430   2,863    1,481    1,025    857      776      671      520      369
R16         50,926   19,652   19,125   8,835    6,973    5,531    5,098    4,575    4,162    3,930    3,244
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Iterations 0 to 10 took 21, 24, 17, 12, 10, 12, 10, 10, 16, 20 and 33 minutes, the later ones beside trial C1
and the ECO trial. R16 converges like R14, not like V6, and its routing was still running when this record was
written, so R16 has no routed, ECO, GDS or sign-off figures: its timing figures are the global route's above.

Trial C1: input clock gates ahead of the mean
---------------------------------------------

C1 ran the clock-tree stage from R16's placement (three threads, 2,266 s) with a step that fed each clock gate
whose registers are mostly input port registers (18 gates, 1,136 input port registers in all) from the
register-tree net expected to clock them 30 ps at SS ahead of the mean, corrected twice on measured arrivals. It
made 45 moves and did not converge: the miss ports' gates ended between 373.3 and 478.5 ps at SS against a target
of 412.0 ps (mean 442.0 ps), the guess of each new feed's stage delay being wrong by tens of ps. Hold TNS before
repair went from -87.4 to -129.4 ns, six capped repair steps left -7.3 ps at SS and -6.1 ps at FF (TNS -1.15 ns),
and the trial was stopped in its global route. The step is not in the flow; the cause above stands open.

Routed ECO trials (E1)
----------------------

E1 routed V6's global-route database with the router limited to four iterations (9,331 s at four threads, 2,863
violations left, SS setup -109.6 ps and FF hold -14.7 ps on the extracted routes) and ran the ECO stage on it, with
its violation report cut to the first five markers so that the stage routes its own changes. The stage's
flavour swaps took SS setup to -17.1 ps (12 swaps) and FF hold to -6.1 ps (29 swaps), its slew repair to +5.0 ps,
and 33 hold buffers to +2.0 ps at FF, with TT hold +5.2 ps, before legalization and routing.

A setup-sizing step (the next drive strength for the cells of each failing setup path at SS, where hold keeps
20 ps) was tried four times on the same database, with the path search widened to paths under +40 ps so that it
had work: after the slew repair, then before it, then without reading each output's slew, then following each
endpoint's buffer chain back through the database instead of the path's pins. Each time the timer stopped on an
assertion (an index into its table of timing-graph edges) in the step's first path search, which ran after the
flavour swaps' cell replacements. The step is not in the flow.

In E1's ECO stage the first router run (four iterations) ended with 2,125 violations, most of them left from the
routing stage outside the five markers given to the stage. The stage then took the wires off every net that a
marker names and routed again: 17,522 violations after the first iteration of that run and 4,997 after its fourth,
more than before. So with thousands of markers left, the stage's rule of routing the named nets again makes the
routing worse; it serves only for a few markers. The third router run was still going when this record was written.
