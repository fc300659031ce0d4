R15: room for the clock tree and hold repair, and where the reverse map's crowding comes from
=============================================================================================

R15 is a set of trials on R14's global placement (``global_place.odb`` of R14, commit ada1854, whose inputs are
unchanged since), each stage run by hand with ``openroad -no_init -exit flow/STAGE.tcl`` from a copy of the flow
folder, so that no trial reads a script while it is edited. The machine is R14's (15 cores, 47 GB, about three
times slower than R13's). Figures at the clock tree and global route are the flow's own (placement or global-route
parasitics, SRAMs on their typical-only views): estimates.

Cause found in R14's databases
------------------------------

R14's routing stalled in the reverse-map areas, whose cell area in 10 um bins went from at most 66% at placement to
97.5% after the clock-tree stage (``scripts/dump_instances.tcl`` on ``place.odb`` and ``cts.odb``, summed by bin;
macros and blockages left out). In the densest bin, x 10 to 20 um and y 60 to 70 um:

===============================  =========  ============
cells in the bin                 placement  clock tree
===============================  =========  ============
flops                            46.3 um2   46.3 um2
clock gates                      none       23.6 um2 (90)
clock buffers                    none       19.1 um2 (87)
hold buffers                     none       0.7 um2
other logic                      15.4 um2   7.8 um2
===============================  =========  ============

Three things put them there:

* The tree builder moves each clock gate to the middle of the flops that it clocks. A reverse-map slot's nine flops
  lie up to 90 um apart, for example slot 226 of bank 0 from y = 17.7 to 109.2 um, and the slots of a bank are
  spread alike, so their gates meet at a few points: 685 of the 687 gates moved more than 2 um (up to 57.7 um), 102
  of them into one bin. A trial that ran ``clock_tree_synthesis`` alone on R14's placement confirmed it (685 moved;
  none with the gates set FIRM).
* Each slot's subtree has a root buffer beside its gate and two more at the same split points for every slot, and
  the builder gave them the root buffer's size: 2,731 of the 3,398 clock buffers were BUFx12.
* Hold repair at the clock tree added 5,554 buffers. By the first pin that each chain of hold buffers drives:
  895 flop D pins, 879 chains on port nets, 837 scan inputs, 482 logic inputs fed by flops, 322 SRAM inputs.

Trials
------

All from R14's global placement; each row's changes add to the ones above it unless stated.

======  =============================================================================================
trial   change
======  =============================================================================================
V1      4 free sites beside each scan flop at detailed placement (released after legalization); chains
        flop by flop with 3 um a ps on later SS arrival. Stopped in the clock-tree stage.
V2      8 free sites; clock buffers behind clock gates sized for 50 ps at SS (commit 184dece)
V3      V2 with the clock gates held FIRM through ``clock_tree_synthesis``. Stopped in hold repair.
V4      V2 with chains weighted on FF arrival (10 um a ps) and clock buffers sized for 35 ps
V5      V4 with clock gates and clock buffers legalized with 4 free sites on each side after the tree
        (padding by instance)
V6      V4 with chains ordered with a cost for each step to another leaf, and the clock gates' and clock
        buffers' cells padded by 4 sites on each side in the legalization after the tree (commit 92d1ebd)
======  =============================================================================================

Clock-tree stage (``reports/cts_*.txt``; hold TNS is SS and FF added, before repair):

==========================  =========  =========  =========  =========  =========  =========
figure                      R14        V2         V3         V4         V5         V6
==========================  =========  =========  =========  =========  =========  =========
scan chains                 89.6 mm    44.1 mm    44.1 mm    51.6 mm    51.6 mm    74.5 mm
hold TNS before repair      -66.3 ns   -97.1 ns   -141.6 ns  -81.7 ns   -78.7 ns   -60.9 ns
hold buffers                5,554      6,715      stopped    6,718      6,717      5,554
scan inputs with hold bufs  837        1,615      n/r        1,872      n/r        1,268
SS setup after repair       -0.0       +2.8       stopped    +5.8       +5.8       +2.8
FF hold after repair        -0.9       -3.5       stopped    -0.3       -0.9       +0.4
bins over 85% / 90%         9 / 8      7 / 4      n/r        8 / 6      8 / 7      6 / 0
densest 10 um bin           97.5%      97.2%      n/r        97.7%      97.0%      88.4%
==========================  =========  =========  =========  =========  =========  =========

The hold-buffer counts of R14 and V6 are equal because each of the first five repair steps stopped at its cap
(1.5% of the instances); V6 needed one step fewer than V2, V4 and V5. The clock-gate and clock-buffer padding moved
cells by up to 22.5 um in V6's legalization and added 2 points of legalized wire length.

Holding the gates in place (V3) left the subtrees long and unbalanced: hold TNS before repair doubled, and the
trial was stopped. The padding at placement cost 0.4% of legalized wire length and moved no cell more than 9.5 um,
but the densest bins stayed where the tree builder brought the gates. V5's padding by instance moved nothing (the
clock gates' area in the densest bin stayed 26.8 um2, as in V2): ``set_placement_padding -instances`` has no effect
in detailed placement either, while ``-masters`` does.

Which scan links take hold buffers
----------------------------------

Each scan input was traced back through its hold buffers to the flop that drives it, and the two flops' clock
arrivals at FF compared (R14's and V4's clock-tree databases):

==================================  =====================  =====================
link                                R14: links, buffered   V4: links, buffered
==================================  =====================  =====================
one leaf net                        12,968, none           8,002, none
two leaves, within 2 ps             2,009, 12.3%           6,052, 13.0%
two leaves, capture 2 ps earlier    775, 10.6%             1,263, 18.8%
two leaves, capture 2 ps later      799, 63.5%             1,234, 68.9%
==================================  =====================  =====================

The order by arrival alone (V2, V4) made short chains of links between leaves whose predicted arrivals matched,
but arrivals between leaves move by a few ps once the tree is legalized and repaired, and such links took hold
buffers where links within a leaf never did: the scan inputs with hold buffers went from 837 (R14) to 1,615 (V2)
and 1,872 (V4). The flow now orders each chain by nearest neighbour with a cost of 20 um for a step to another leaf
and 10 um for each ps of later clock at FF. Evaluated on R14's clock tree it gives 73.6 mm of chains, 4,019 leaf
changes and 86 links to a later leaf, against R14's 89.6 mm, 3,583 and 799; costs of 10 and 40 um gave 63.5 mm
with 4,709 changes and 84.0 mm with 3,629.

V2 at global route and in detailed routing
------------------------------------------

V2's global-route stage (3,714 s at eight threads beside a clock-tree trial) ended with 0 overflow, no slew,
capacitance or fanout violation, SS hold +18.4 ps, FF hold +3.1 ps and SS setup -47.2 ps on one endpoint, the
known path from ``miss_req_valid[0]`` to its port's clock-gate enable (a hold buffer on the port net from the
clock-tree stage, then a BUFx2 driving 36.1 fF at 238.8 ps). It added 6,365 cells, 4,476 of them hold buffers
(13,031 in all, against R14's 8,855), and its densest bins were as R14's (9 over 85%, 97.4% at most). Its
detailed routing gave 44,873 violations after the first iteration (R14: 47,840) and 21,050 at 90% of the second
(R14: 16,827 at its end), so it was stopped: V2's changes did not help routing.

V6 at global route
------------------

V6's global-route stage took 2,437 s at eight threads, alone on the machine but for a CI run. From
``reports/global_route_*.txt``, beside R14's:

=========================================  =====================  =====================
point in the stage (SS setup, FF hold)     R14                    V6
=========================================  =====================  =====================
first global route, before repair          -26.2, -22.9           -37.9, -27.0
round 1, after legalization and rerouting  -16.4, -45.2           +0.6, -33.1
round 2, repair's own last figure          +10.3, +3.9            +10.6, -7.8
round 2, after legalization and rerouting  +10.3, +3.9            -49.8 (1 endpoint), -5.8 (TNS -18.4)
hold buffers in the netlist                8,855                  9,532                
overflow                                   0                      0
slew pins over the limit at SS             1                      50
densest 10 um bin, bins over 85% / 90%     97.5%, 11 / 8          89.9%, 7 / 0
=========================================  =====================  =====================

SS hold is +9.0 ps. The setup miss is the path from ``miss_req_valid[0]`` to its port's clock-gate enable: two
hold buffers on the port net from the clock-tree stage, then a BUFx2 that drives 36.9 fF at 244.7 ps into an INVx2
ahead of the gate's enable; the gate is clocked 163 ps before the mean arrival that the input budget counts from.
The 50 slew pins are the test-enable inputs of reverse-map clock gates in bank 1 (up to 355 ps): the global-route
stage's electrical repair left the ``scan_en`` tree alone, since the functional constraints hold it constant, and
the padding spread those gates further apart. The stage now frees ``scan_en`` for that repair as the placement and
clock-tree stages do (not yet run).

.. image:: r15_global_route.png

V6 in detailed routing
----------------------

V6's routing stage ran from its global route at twelve threads, alone on the machine (R14's at eight, beside
trials and CI). Violations after each iteration, from ``logs/route.log``:

=========  ==================  ==================
iteration  R14 (8 threads)     V6 (12 threads)
=========  ==================  ==================
0          47,840 (28 min 43)  43,658 (14 min 55)
1          16,827 (20 min 10)  12,380 (16 min 33)
2          17,086 (16 min 12)  11,430 (11 min 29)
3          6,720 (14 min 39)   2,863 (7 min 13)
4          4,880 (11 min 54)   1,481 (4 min 51)
5          3,951 (8 min 29)    1,025
6          3,324 (8 min 24)    857 (3 min 18)
7          3,028 (9 min 28)    776 (3 min 41)
8          2,685 (13 min 13)   671 (6 min 00)
9          2,336 (13 min 45)   520 (6 min 14)
10         1,754 (17 min 35)   369
=========  ==================  ==================

V6 reached after its fifth iteration what R14 reached after its thirteenth (1,041 after its fifteenth). The report of the fourth iteration
(``reports/route_drc.rpt-4.rpt``) places 1,406 of the 1,481 violations in the west window at x 0 to 30 um,
y 40 to 60 um (577 in the bin at x 10 to 20, y 40 to 50, which is at 90% cell area with 48.1 um2 of flops),
and the east reverse-map window of R14 (x 100 to 120, y 20 to 40) is gone. The west reverse-map flops themselves
fill about half of those bins; room for them at global placement is the next change there.

What failed or went unchecked
-----------------------------

* R15's trials are stages run by hand from R14's global placement, not a ``make signoff`` from a clean checkout,
  and V6 ran with the flow of commit 92d1ebd, before the global-route stage freed ``scan_en`` for its repair
  (commit 2ef0d00, not run). No V6 stage after detailed routing (ECO, finish, ``signoff run``, own checks,
  hand-off views) was run in this record.
* The port-to-clock-gate setup path of ``miss_req_valid[0]`` misses by 49.8 ps at V6's global route, as it has in
  R09, R10 and R13; R14 met it there (+10.3 ps). Its cause is structural: the port's clock gate is clocked 163 ps
  before the mean arrival that the input budget counts from. Registering the port through a data enable instead of
  the gate would give it that time back; no RTL change was made.
* Hold repair at the clock tree stopped at its step cap in each of its first five steps in every trial, so its
  buffer count (5,554 in R14 and V6) measures the cap, not the need.
* V6's global route has 9,532 hold buffers against R14's 8,855, and 1,268 scan inputs took hold buffers at the
  clock tree against R14's 837; the leaf cost was evaluated offline on R14's tree only.
