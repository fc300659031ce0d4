R14: the protocol-fix netlist routed with two repair rounds on the global routes
================================================================================

R14 is ``make signoff THREADS=8`` from a clean clone at commit ada1854, on a new machine with an empty build folder.
Commit c88c068, which changes only ``flow/route.tcl`` and ``flow/eco.tcl`` (the router's iteration limit), was
pulled into the clone while the global-route stage ran, before the routing stage began, so synthesis to global
route were built from ada1854 and routing, ECO and finish from c88c068; the earlier stages' inputs are the same
in both commits, so a clean run at c88c068 repeats them. A four-thread global-route trial ran beside it on its clock
tree. This machine is slower than R13's: the clock-tree stage took 1,411 s against 462 s, on the same inputs and
with the same result.

Stages and times
----------------

======================  ========  ==============================================================
stage                   time      result
======================  ========  ==============================================================
synthesis               197 s     62,977 cells, as R12 and R13
placement               1,020 s   as R13 (floorplan, grid, scan, global and detailed placement)
clock tree              1,411 s   SS setup -0.0 ps, SS / FF hold +6.4 / -0.9 ps, 5,554 hold buffers, as R13
global route            2,639 s   0 overflow, SS setup +10.3 ps, SS / FF hold +19.2 / +3.9 ps, 1 slew pin
detailed route          RUNNING
======================  ========  ==============================================================

Global route
------------

The stage now repairs twice (``repair_round`` in ``flow/global_route.tcl``): each round repairs on the global routes,
legalizes every cell and routes again only the nets that changed. Port nets take no repair buffer. From
``reports/global_route_round_*.txt``:

=========================================  ===========  ===========  ===========  ===========
point in the stage                         SS setup     SS hold      FF hold      FF hold TNS
=========================================  ===========  ===========  ===========  ===========
first global route, before repair          -26.2        -14.8        -22.9        -1,698.8
round 1, repair's own last figure          +10.3        +5.0         -10.7        -44.3
round 1, after legalization and rerouting  -16.4        -27.0        -45.2        -513.5
round 2, repair's own last figure          +10.3        +19.2        +3.9         0
round 2, after legalization and rerouting  +10.3        +19.2        +3.9         0
=========================================  ===========  ===========  ===========  ===========

Round 1 added 1,780 hold buffers and its legalization rerouted 31,452 nets; round 2 added 12 hold buffers and
rerouted 2,716 nets, which left its figures unchanged. The stage added 3,364 cells in all. One pin is over the slew
limit at SS: ``_083313_/Y``, an INVx1 that drives the output port ``miss_rsp_tag[3]`` at 473 ps, left because its
net is a port net, which the repair may not buffer; the ECO stage sizes drivers on slew misses. The hold repair still
runs on for about 2,500 iterations at one figure in round 1 (``-max_iterations`` bounds only setup repair).

.. image:: r14_global_route.png

Trial: clock nets on M4 to M7
-----------------------------

R13's FF hold misses were scan links between reverse-map slots whose gated subtrees differed by up to 89 ps at
global route, while the clock tree is estimated on M5 and clock nets could route from M2. A trial at four threads
ran the same global-route stage on R14's clock tree with ``clock_layers {M4 M7}``. Round 1 ended at -8.9 ps setup
and -35.1 ps FF hold after rerouting (R14: -16.4 and -45.2), round 2 at +10.3 ps setup, +13.7 ps SS hold and
-2.7 ps FF hold (TNS -2.7 ps), against R14's +3.9 ps. The two rounds matter more than the clock layers, and the
clock layers stay M2 to M7.

Detailed route
--------------

The router's iterations at eight threads, from ``logs/route.log``:

=========  ==========  ==========
iteration  time        violations
=========  ==========  ==========
0          28 min 43   47,840
1          20 min 10   16,827
2          16 min 12   17,086
3          14 min 39   6,720
4          11 min 54   4,880
5          8 min 29    3,951
6          8 min 24    3,324
7          9 min 28    3,028
8          13 min 13   2,685
9          13 min 45   2,336
10         17 min 35   1,754
11         19 min 31   1,420
12         22 min 20   1,229
=========  ==========  ==========

Iterations 8 to 12 shared the machine with a four-to-six-thread trial and a CI run, which slowed them. The
violations fall slowly after the fourth iteration. The report of the fourth (``reports/route_drc.rpt-4.rpt``)
places them: 2,093 of the 4,880 lie in the 15 by 20 um window at x 0 to 15 um, y 40 to 60 um, on the west edge,
and most of the rest in the windows beside it and at x 105 to 120 um, y 20 to 40 um. Both are reverse-map flop
areas. Cell area in 10 um bins (``scripts/dump_instances.tcl`` on ``place.odb`` and ``global_route.odb``, summed by
bin) shows the cause:

=====================================  ==============  ==============
bins of 10 x 10 um                     placement       global route
=====================================  ==============  ==============
over 85% cell area                     0               12
over 90%                               0               9
highest                                under 80%       97.5% (x 10 to 20, y 60 to 70 um)
=====================================  ==============  ==============

The clock tree and hold repair put their buffers beside the reverse-map flops that they serve: in the west window
(x 5 to 16 um, y 42 to 56 um) 114 clock buffers and 159 hold buffers sit among 231 reverse-map flops, at 94% cell
area, and at x 100 to 110 um, y 20 to 70 um, 539 clock buffers among 845 reverse-map flops. Each reverse-map slot is
behind its own clock gate, so its flops get a leaf buffer of their own, and its scan links to other slots take hold
buffers. The placement leaves no room for either.

Buffers by place
----------------

At global route the netlist holds 3,398 clock buffers and 8,855 hold buffers (cells named ``clkbuf*`` and
``hold*`` in the dump of ``global_route.odb``). 2,535 hold buffers lie within 15 um of the west edge (miss and
shootdown ports), 1,458 within 15 um of the east edge (memory and page-table ports) and 4,862 between. The
10 um bins with the most hold buffers (141 to 220 each) are at those two edges.

The clock-tree stage's hold repair starts from -76.7 ps at FF (TNS -37.0 ns; SS -83.7 ps, TNS -29.3 ns,
``reports/cts_pre_repair.txt``) and adds 5,554 of them. Its tightest endpoints after repair are scan inputs of
reverse-map flops fed straight from another slot's ``QN`` (for example ``g_slot[230].value_q[0]`` to
``g_slot[58].value_q[0]/SI``: launch clock 234.5 ps, capture 268.4 ps at FF, 30.6 ps of data delay). The chain
order by clock leaf (``reports/cts_scan_chains.txt``) cut the links to a later leaf at SS from 3,773 to 263 over the
eight chains, but it lengthened the chains from 50.3 mm to 89.6 mm of Manhattan distance in all (chain 1 from 5.0 to
23.3 mm), in the same reverse-map areas where the router's violations lie. Two clock-tree trials from R14's
placement with the weight on later leaves (``later_leaf_cost``, 1.0 um a ps in the flow) at 0.25 and at 0 gave
chains of 88.5 and 88.6 mm, with 568 and 949 later links: the length comes from visiting the flops leaf by leaf,
not from the clock-order weight.

Trial: padding the reverse-map flops in global placement
--------------------------------------------------------

A trial set ``set_placement_padding -instances [get_cells u_rmap.*] -right 4`` (5,615 flops) around
``global_placement`` only. Its clock-tree stage gave R14's figures exactly (-0.0 ps setup, +6.4 / -0.9 ps hold,
5,554 hold buffers, 9,056 cells added), so the global placer did not take the padding, and the trial was stopped
before global routing. Room for the clock and hold buffers of the reverse map has to come another way.

What failed or went unchecked
-----------------------------

* Detailed routing converges slowly, from the reverse-map areas at up to 97% cell area. Whether the run ends, and
  its ECO, finish, ``signoff run``, own checks and hand-off views, is not recorded here yet.
* The hold repair on the global routes repeated one figure for about 2,500 iterations in round 1, since
  ``-max_iterations`` bounds only setup repair.
* The next changes that the reports justify: room for the reverse map's buffers at placement (a lower density
  target over the reverse-map areas, or partial placement blockages where its flops land), fewer leaf buffers for
  the gated slot subtrees, scan links stitched slot by slot so that fewer cross gated subtrees, a chain order that
  keeps a leaf's flops together without jumps across the block, so that chains do not grow by 39 mm, and fewer hold buffers at the port
  registers. None was run.
