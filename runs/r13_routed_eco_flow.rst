R13: the protocol-fix netlist with the routed ECO stage, stopped in detailed routing
===================================================================================

R13 is ``make signoff THREADS=8`` from a clean clone at commit 45e35e0: the protocol-fix RTL of R12, the global
route stage with its repair between ``-start_incremental`` and ``-end_incremental``, and the ECO stage that adds
hold buffers and larger drivers on the routed database. It ran alone at eight threads apart from a four-thread
global-route trial and CI. It reached detailed routing, which was still in its 40th iteration with 7 violations after
4 h, so the run has no routed database, no ECO result and no sign-off figures. It was stopped there.

Stages and times
----------------

======================  ========  ==============================================================
stage                   time      result
======================  ========  ==============================================================
synthesis               77 s      62,977 cells
placement               361 s     as R12
clock tree              462 s     SS setup -0.0 ps, SS / FF hold +6.4 / -0.9 ps, 5,554 hold buffers
global route            592 s     0 overflow, SS setup -5.7 ps, FF hold -36.7 ps (below)
detailed route          > 4 h     7 violations (M2 to M4 shorts and spacing) from iteration 37 on
======================  ========  ==============================================================

Global route
------------

The repair on the global routes met setup, but legalization of the repaired netlist changed the routes of 31,639
nets, and on those routes setup and hold fell back:

======================================  ===========  ===========  ===========  ===========
point in the stage                      SS setup     SS hold      FF hold      FF hold TNS
======================================  ===========  ===========  ===========  ===========
first global route, before repair       -26.2        -14.8        -22.9        -1,698.8
repair's own last figure                +10.3        n/r          -10.7        -11.8
after legalization and rerouting        -5.7         -3.5         -36.7        -386.4
======================================  ===========  ===========  ===========  ===========

The stage added 2,918 cells and left 8 pins over the slew limit at SS (worst 385 ps), with no capacitance or fanout
violation. From ``logs/global_route.log``:

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 68 hold buffers.
  Total displacement 10783.3 u, max displacement 16.1 u
  [INFO GRT-0009] rerouting 31639 nets.

Two faults are visible. First, the hold repair stopped improving at iteration 40 (-10.7 ps at
``u_rmap.g_bank[0].g_slot[126].value_q[4]/SI``), but went on for about 2,850 iterations, buffering and removing
again, with the total stuck at -29.7 ps. Its worst endpoint is a scan link driven straight from the ``QN`` of a flop
in another slot, 53.5 ps earlier in clock arrival at FF (245.6 against 299.1 ps), and it was never buffered. Second,
every hold miss after the stage is a scan link between reverse-map slots, with a launch-to-capture clock difference
of up to 89 ps at FF (249.3 against 337.9 ps from ``g_slot[77]`` to ``g_slot[64]``), against a clock-tree estimate
in which the same links met hold. The slot subtrees are behind their own clock gates, so the scan order across
slots meets the tree's spread between gated subtrees.

.. image:: r13_global_route.png

Trial of a second repair round
------------------------------

A trial at four threads repeats the repair once more on the rerouted nets (``repair_round 2`` in the trial's
``flow/global_route.tcl``), on R13's clock tree. Its first round gave R13's figures exactly. The second round found 32
setup and 460 hold endpoints, added 474 hold buffers, moved cells on only 2,270 nets and ended with hold met at every
corner (+19.5 ps SS, +9.7 ps FF), 20 slew pins, and setup -108.8 ps at SS on one endpoint: the port input
``miss_req_vpn[94]`` to ``u_miss.g_port[2].vpn_q[22]``, where hold repair had put a buffer on each side of the port
buffer and the port's 47.6 fF wire gives 394 ps of slew. The trial is not part of the flow yet; the port path needs
hold buffers kept off port inputs with setup margin checked after legalization.

What failed or went unchecked
-----------------------------

* Detailed routing did not converge in 4 h. The 7 violations were not located, since the router writes its report
  only at the end.
* The ECO stage, the finish stage, ``signoff run``, the own checks on the final netlist and the hand-off views did
  not run, so setup, hold, slew, port skew and the rtl check have no figure on the protocol-fix netlist after routing.
* The next changes that the reports justify are a hold repair that buffers the scan link at its load pin, scan
  chains stitched slot by slot so that fewer links cross gated subtrees, and a second repair round after
  legalization. None of them was run to completion.
