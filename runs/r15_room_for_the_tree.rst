R15: room for the clock tree and hold repair, and where the reverse map's crowding comes from
=========================================================================================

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
======  =============================================================================================

Clock-tree stage (``reports/cts_*.txt``; hold TNS is SS and FF added, before repair):

==========================  ===========  ===========  ===========  ===========  ===========
figure                      R14          V2           V3           V4           V5
==========================  ===========  ===========  ===========  ===========  ===========
scan chains                 89.6 mm      44.1 mm      44.1 mm      51.6 mm      51.6 mm
hold TNS before repair      -66.3 ns     -97.1 ns     -141.6 ns    -81.7 ns     -78.7 ns
hold buffers                5,554        6,715        stopped      6,718        6,717
SS setup after repair       -0.0         +2.8         stopped      +5.8         +5.8
FF hold after repair        -0.9         -3.5         stopped      -0.3         -0.9
bins over 85% / 90%         9 / 8        7 / 4        n/r          8 / 6        8 / 7
densest 10 um bin           97.5%        97.2%        n/r          97.7%        97.0%
==========================  ===========  ===========  ===========  ===========  ===========

Holding the gates in place (V3) left the subtrees long and unbalanced: hold TNS before repair doubled, and the
trial was stopped. The padding at placement cost 0.4% of legalized wire length and moved no cell more than 9.5 um,
but the densest bins stayed where the tree builder brought the gates. V5's padding by instance moved nothing (the
clock gates' area in the densest bin stayed 26.8 um2, as in V2): ``set_placement_padding -instances`` has no effect
in detailed placement either, while ``-masters`` does.

Which scan links take hold buffers
----------------------------------

Each scan input was traced back through its hold buffers to the flop that drives it, and the two flops' clock
arrivals at FF compared (R14's and V4's clock-tree databases):

===============================  =====================  =====================
link                             R14: links, buffered   V4: links, buffered
===============================  =====================  =====================
one leaf net                     12,968, none           8,002, none
two leaves, within 2 ps          2,009, 12.3%           6,052, 13.0%
two leaves, capture 2 ps earlier 775, 10.6%             1,263, 18.8%
two leaves, capture 2 ps later   799, 63.5%             1,234, 68.9%
===============================  =====================  =====================

The order by arrival alone (V2, V4) made short chains of links between leaves whose predicted arrivals matched,
but arrivals between leaves move by a few ps once the tree is legalized and repaired, and such links took hold
buffers where links within a leaf never did: the scan inputs with hold buffers went from 837 (R14) to 1,615 (V2)
and 1,872 (V4). The flow now orders each chain by nearest neighbour with a cost of 20 um for a step to another leaf
and 10 um for each ps of later clock at FF. Evaluated on R14's clock tree it gives 73.6 mm of chains, 4,019 leaf
changes and 86 links to a later leaf, against R14's 89.6 mm, 3,583 and 799; costs of 10 and 40 um gave 63.5 mm
with 4,709 changes and 84.0 mm with 3,629.
