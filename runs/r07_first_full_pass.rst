R07: first full pass to GDS and sign-off
========================================

``make signoff THREADS=8`` in a fresh clone of the repository with an empty ``build/``, at commit 85c5b78 and then
up to 21f2413. The run was stopped and resumed at the routing and ECO stages, each time after a script fix that the
run itself called for. Every stage up to the clock tree ran once from the clean checkout, and make redid only the
stages whose inputs had changed. No RTL change was called for: the gate-level failures found on the way were a
testbench fault (commit d763a52), and the RTL is unchanged since dea6ec5.

Routing stages
--------------

Three faults showed up only at full size and were fixed on the way:

* Setup and hold repair on global-route parasitics (in the routing stage, with incremental global routing) inserted
  one buffer an iteration for over 1,600 iterations without moving the worst slack, for example::

        1650 |       0 |     414 |            0 |    +0.8% | -63.551 | -1757.952 | u_miss.g_port[0].vpn_q[9]$_DFF_P_/D

  ``-max_iterations`` did not stop it. The routing stage now repairs nothing, and the ECO stage repairs setup and
  hold on the extracted parasitics, with passes, iterations and hold buffers capped.
* ``detailed_route`` refuses ``-bottom_routing_layer`` (DRT-0509), so the layers are given by ``set_routing_layers``.
* The ECO stage (hold and setup repair on the extracted parasitics, then incremental routing) inserted 763 hold
  buffers before its cap and took hold TNS at FF from -8.17 ns to about -1.95 ns by its own estimate, but its
  detailed routing stopped with DRT-1231 on pins beside the moved cells::

    [ERROR DRT-1231] Pin u_rmap.g_bank\[0\].g_slot\[184\].value_q\[2\]$_DFF_P_/SE does not have access point

  Removing those nets' wires and routing again found other pins each time, three times over. The ECO stage therefore
  stays a stage of its own, and the GDS is finished from the routed database.
* Fill needs a filler of each threshold-voltage implant (DPL-0050 with LVT fillers alone).
* Global and detailed routing became separate stages with their own checkpoints, so that a detailed-routing fix no
  longer repeats the 13 minutes of global routing. The split left the global-routing commands unchanged, so the
  interrupted run's global-route checkpoint was kept: its new stamp was written by make and the checkpoint touched
  after it, and only detailed routing and what follows ran again.

Results
-------

=========================================  ====================================================
figure                                     value
=========================================  ====================================================
clock-tree stage (placement parasitics)    setup +3.1 ps, hold -2.1 / -4.8 ps (SS / FF), 6,523 hold buffers
global route                               0 overflow, 959 mm, 13 min
detailed route                             0 markers, 762 mm of wire, 957,213 vias, 66 min at 8 threads
extracted, SS                              setup WNS -48.1 ps, TNS -285.4 ps; hold WNS -85.5 ps, TNS -2.73 ns
extracted, FF                              setup +281.2 ps; hold WNS -79.0 ps, TNS -8.17 ns
cells                                      70,356 in the routed netlist without taps and fill
off-list instances, SLVT                   0, 0.00%
max slew                                   233 pins over the 320 ps limit, worst 589 ps
=========================================  ====================================================

Picture: ``layout.png`` (colours as in ``place.png``).

Diagnosis
---------

* Hold moved by about 80 ps between the clock-tree stage and the routed design. The routed clock nets of the
  reverse-map slots are slower than the M5 estimate, so slot flops now arrive up to about 600 ps against about
  410 ps for their neighbours (hold skew -228 ps at global route). The worst remaining hold endpoints are port
  registers behind the miss ports' clock gates, which arrive about 90 ps after the mean arrival that the port
  budgets count from, and scan inputs between far-apart slot flops.
* The slew misses sit on scan links. Reordering the chains by leaf made some links long (a slot's nine flops lie far
  apart), and no electrical repair runs after the reordering. The clock-tree stage must repair slew and capacitance
  after it, or limit a link's length.
* Setup misses by 48 ps at SS on the extracted design, after +3.1 ps at the clock tree. The ECO stage was meant to
  close this and the hold misses.

Next run
--------

* Electrical repair after the chain reordering, and a cap on a scan link's length.
* Port registers clocked at the mean arrival: no clock gate in front of a port register, or the gate's branch
  balanced to the registers'.
* The ECO routing fault (DRT-1231): legalize new cells with padding so that they keep off neighbouring pins, or
  reroute every signal net from the kept guides.
* Clock wires estimated on the layers that global routing gives them, and hold margin set from the difference
  measured here.

Own checks
----------

On the final database and netlist: ``scripts/check_cells.py`` found 0 off-list instances and 0 SLVT logic cells
(10 SLVT fillers of 381,433 instances); ``scripts/check_floorplan.py`` passed every item (outline, keep-out, pin
sides, macro orientation, routing layers, chains); ``scripts/scan_shift.py`` shifted a pattern through all eight
chains of ``final.v`` in Icarus in 279 s::

  chain 0 core_clk length 2318 parity 0 cycles 2575 compared 258 PASS (links hold 247 buffers, 0 inverters)
  chain 7 fab_clk length 89 parity 1 cycles 2575 compared 2487 PASS (links hold 1 buffers, 0 inverters)
  SCAN PASS

Whole sign-off run
------------------

``signoff run signoff/dcc.toml -j 8`` on the final database and GDS took 32 minutes. Its verdict was
``SIGNOFF FAIL dcc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, record``, before
``signoff/pending`` existed. Every miss now has a row there. A partial rerun with those rows
(``--only slack,clocks,electrical,record``, 23 minutes) read OPEN for all four; the rows for rtl and ir have not been
through a run yet.

=============  ========  ======================================================================================
check          result    figure
=============  ========  ======================================================================================
lock, design   pass
bench          pass      16 of 16 items; page_cycles 128, hit_cycles 1,024, hit_latency 7
coverage       pass      the 90% bars on lines and branches met
mutants        pass
gatesim        pass      24 of 24 runs on the synthesized and final netlists
equiv          pass      synthesized against final netlist
rtl            fail      5,473 register next states and 300 macro inputs not matched, 194 RTL registers without
                         a partner after synthesis merged them
structure      pass
crossings      pass      8 of 8
placement      pass      cell area 11,989 um2, core 29,918 um2
grid, macros   pass
routing        pass      no marker, open or short; 762 mm of signal wire
drc, lvs       pass      the flow's KLayout deck on 63 of 315 windows; no marker
power          pass      74.1 mW on ``+test=workload`` (SRAMs at 3 mW, an estimate)
ir             fail      3.14% on VDD and 2.98% on VSS against 2%, worst at the staging SRAMs
parasitics     pass
corners        pass
slack          fail      setup -48.1 ps at SS (28 endpoints); hold -85.5 ps at SS, -79.7 ps at TT,
                         -78.6 ps at FF (703 endpoints), in both modes
clocks         fail      one port register 66.6 ps from the mean (62.5 allowed); 7 clock pins over 60 ps at TT
electrical     fail      233 pins over the 320 ps slew limit at SS; 112 input ports without a buffer
sdc            pass
constrained    pass
exceptions     pass
goals          pass      the three bench figures within their bounds
record         error     ``runs/signoff.csv`` does not exist yet
=============  ========  ======================================================================================

The rtl failure is a matching fault, not a functional one as far as the other checks show: the synthesized and final
netlists are equivalent and every gate-level run passes, but synthesis merged registers that the RTL keeps apart
(``alloc_vpn`` among them), so the check finds no partner for them and cannot prove what they feed. Keeping register
names through synthesis is the next step there.

The project's own checks and the hand-off views (``make own-checks handoff``) ran beside the sign-off run on the
same database and all passed or were built.


