R06: clock tree with chains by leaf, and global route without the clock rule
============================================================================

Clock-tree stage (``flow/cts.tcl``) with 7 threads on R02's placed database, then a global-route trial with
``-allow_congestion`` on the result, 7 threads. Commit f36785c holds both changes.

Global route
------------

R04 and R05 never finished global routing. A trial on R05's database with the stock 0.25 layer adjustment ran round
after round of congestion iterations, each ending with lines such as::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_rmap.g_bank\[0\].g_slot\[47\].slot_clk

The double-spacing rule sat on 1,388 root nets, most of them the roots of the 512 small subtrees behind the
reverse-map slot gates, which lie in the densest part of the die. With the rule taken off every net, the same
database routed globally in 8 minutes with no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              557412        250695           44.97%             0 /  0 /  0
  M3              815917        485282           59.48%             0 /  0 /  0
  M4              625869        214037           34.20%             0 /  0 /  0
  M5              686695        246113           35.84%             0 /  0 /  0
  Total          3685297       1370433           37.19%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 958970 um

So the tree is now built with ``-apply_ndr none``. Clock nets keep the default width and spacing on M4 to M7.

Scan chains by clock leaf
-------------------------

In R05 most remaining hold misses were scan inputs. Chains were stitched by location before the tree existed, so
neighbours in a chain mostly hung on different leaves, and each such step carried the skew between two leaves
(register latencies at SS spread from about 320 to 470 ps). After the tree, each chain is now reordered so that the
flops of one leaf follow each other. A chain keeps its flops, its first flop order within each leaf, and its last
flop, so no chain ends on a synchronizer and no scan output moves. The chain order is written to
``scan_chains_cts.txt``.

===========  ======  =======================
chain        length  leaf changes, R05 to R06
===========  ======  =======================
0            2,318   1,990 to 577
1            2,318   2,164 to 638
2            2,318   2,060 to 356
3            2,318   2,068 to 327
4            2,318   2,111 to 603
5            2,318   2,200 to 611
6            2,319   2,085 to 263
7 (fab)      89      69 to 10
===========  ======  =======================

In this run the leaves followed each other in the order that the placed chain first reached them. That made the
chain wiring two to six times longer, because a reverse-map slot's nine flops lie far apart. Commit 85c5b78 (used
from R07 on) takes a nearest-neighbour path over the leaves' centres instead, from the chain's first flop, with the
same leaf changes:

=======  ==============  =====================  ================
chain    placed (um)     first appearance (um)  nearest (um)
=======  ==============  =====================  ================
0        4,910           14,264                 10,670
1        5,141           27,637                 21,020
2        9,061           9,487                  6,986
3        9,170           10,844                 8,162
4        6,472           14,883                 11,068
5        5,173           29,264                 22,313
6        9,502           9,888                  7,435
7        526             252                    174
=======  ==============  =====================  ================

The lengths are sums of flop-to-flop Manhattan steps. The nearest-neighbour order adds about 38 mm to a design
whose global routes total 959 mm.

A first version disconnected and reconnected each scan output. Where placement repair had put a buffer between
the last flop and its scan output, the old port net stayed in the design under the port's name, which gave
``scan_out[2]`` and ``scan_out[7]`` two drivers and a loop in sign-off's structure and equivalence checks. The
outputs are now left as they are.

Before and after
----------------

=========================================  ======================  ======================
figure (SS unless noted)                   R05                     R06
=========================================  ======================  ======================
hold TNS before repair, SS / FF            -97.6 / -94.9 ns        -63.6 / -55.8 ns
hold WNS after repair, SS / FF             -14.2 / -13.4 ps        -0.1 / -2.2 ps
hold TNS after repair, SS / FF             -3.4 / -20.2 ns         -0.1 / -82.3 ps  
setup WNS after repair                     +4.3 ps                 +17.8 ps
hold buffers                               6,519                   6,520
nets with the non-default rule             1,388                   0
global route                               not converged           0 overflow (trial)
=========================================  ======================  ======================

Each hold-repair step still reached its cap of about 1,000 buffers, so the buffer count is unchanged. The hold misses
left (82.3 ps of TNS at FF) go to the routing and ECO stages. Slack here rests on placement parasitics and the SRAMs'
typical-only views, so it is an estimate.
