Matera-DCC integration notes
============================

The chip carries eight copies of ``dcc``, one for each eight-core cluster. Each copy is a flat hard block of 147.96
x 207.36 um with ten SRAM macros, on ``core_clk`` (800 MHz) and ``fab_clk`` (400 MHz), which are asynchronous to each
other. These notes give the chip team what it needs to place, clock, power and test the copies, and how it checks
that the hand-off views match the block.

The figures below come from R26 (commits ce70546 and 23efea1, ``runs/r26_pd10_pd11.rst``), the layout of the RTL with
the port repairs PD-1 to PD-11, whose hand-off views ``make handoff`` built from its final database. Release 1.0 (R20, commit
a805cf6) has the RTL before those repairs, and its views are not to be used. The tables under ``doc/tables/`` are written by
``make handoff-tables`` from a hand-off folder and name their run.

Pins
----

Every pin is on M4 on the west and east edges and on M5 on the south edge. The north edge carries no pin, and no pin
lies on the edges of the keep-out. Every input except the clocks meets a BUFx2 at its pin and then a flip-flop, and
every output leaves a flip-flop, so each budget leaves the rest of the period to the chip's wire.

Budgets are the external delays of the block's constraints: an input delay is the time from the clock edge to the
data at the pin, and an output delay is the time that the chip needs after the pin. Both count from the mean clock
arrival at the block's registers on that clock, so the chip can treat the block as registers at its pins clocked
with the insertion delay given under Clocking. In both modes each budget holds for inputs and outputs alike, and the hold
budget is 0 ps.

=========================  ======  ============  ===  ===  ============  =====
interface                  edge    clock         in   out  functional    shift
=========================  ======  ============  ===  ===  ============  =====
miss (``miss_*``)          west    ``core_clk``  520  344  625 ps        4 ns
shootdown (``sd_*``)       west    ``core_clk``  8    28   625 ps        4 ns
page table (``pt_*``)      east    ``core_clk``  73   117  500 ps        4 ns
memory (``mem_*``)         east    ``core_clk``  291  329  440 ps        4 ns
AHB-Lite, ``fab_irq``      south   ``fab_clk``   52   35   1.0 ns        4 ns
scan chains 0 to 6         south   ``core_clk``  7    7    625 ps        4 ns
scan chain 7               south   ``fab_clk``   1    1    1.25 ns       4 ns
``scan_en``                south   ``core_clk``  1         held low      4 ns
clocks, resets             south                 4         asynchronous
=========================  ======  ============  ===  ===  ============  =====

The port registers are the flip-flops in the fan-out of a data input or the fan-in of an output, with scan, clocks
and resets left out, as the clock-tree stage of the flow finds them. A register that serves two interfaces is counted
under each. The table gives their number behind each interface and their clock arrivals (midway between early and
late) at each corner.

.. include:: tables/clock_tree_interfaces.rst

Clocking
--------

``core_clk`` (1.25 ns) clocks every unit but the AHB-Lite port, which runs on ``fab_clk`` (2.5 ns). In scan shift
both clocks run at 100 MHz. The chip must deliver each clock to its pin with the insertion delay of the block's tree
in mind: the table gives the register clock-pin arrivals at each corner (midway between early and late arrival,
from the pin, with the routed parasitics), their skew, the skew over the port registers and the port register
furthest from the mean of all registers. The last two columns are the clock tree path that the timing model states
for the pin.

.. include:: tables/clock_tree.rst

The chip should balance its own registers that talk to a block's ports to the mean arrival of that block's clock at
the corner it times, which the port registers of each interface follow (see Pins).

The block was closed with 38 ps of setup uncertainty on ``core_clk``, 75 ps on ``fab_clk`` and 8 ps of hold
uncertainty on both, with derates of 5% on cells and wires (10% on the SRAMs, whose views are typical only). The
chip's own clock jitter and the skew between its tree and the block's pin must fit inside those figures, or the
block's margins must be taken from the chip's.

The two clocks are asynchronous, and the chip need not balance one against the other. ``fab_clk`` may stop between
AHB-Lite transfers, and the core domain goes on serving misses. Inside the block only the request and acknowledge levels
of the register crossing, the core domain's reset state and the interrupt level cross, each through a two-flop
``dcc_sync`` synchronizer, and the address and data buses that they qualify are held stable while they are sampled. The
block's constraints bound every crossing to 1.25 ns of wire and logic with clock latency ignored, and have no hold check
between the clocks. The chip's constraints for a block must do the same.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each passes a ``dcc_reset_sync`` of two plain
flip-flops in its own domain, so its clock must run while the reset is low, and each domain sees its reset two of
its clock's rising edges after the pin changes, in both directions. ``core_rst_n`` is held low for at least four
``core_clk`` cycles and at least two ``fab_clk`` cycles, and ``fab_rst_n`` for at least four ``fab_clk`` cycles.
Either domain can be reset alone.

==================  ===========================================  ===============================================
event               ports in reset                               first cycles after
==================  ===========================================  ===============================================
core domain reset   every ``miss_``, ``sd_``, ``pt_`` and        the tag memories are cleared in 256 cycles, then
                    ``mem_`` valid, ready and credit output is   INIT_STATUS rises. ``miss_req_ready`` rises one
                    low, and inputs on those ports are ignored.  cycle after the domain leaves reset, so a miss
                    AHB-Lite answers fabric registers, gives     presented in the first cycle is taken at the end
                    ERROR for core registers, and ``fab_irq``    of the second; misses are answered only after
                    falls.                                       INIT_STATUS rises. Credits start at 128 inbound
                                                                 (held by the stop) and 32 outbound (held by the
                                                                 block). Core registers answer ERROR until STATUS
                                                                 bit 0 is set, up to three ``fab_clk`` cycles
                                                                 later.
fabric reset        AHB-Lite answers nothing (``ahb_readyout``   an access in the first fabric cycle after the
                    high, ``ahb_resp`` OKAY) and IRQ_ENABLE      reset ends is taken normally. A core-register
                    clears. The core domain goes on serving      access that was crossing is abandoned, and the
                    misses.                                      core side finishes or drops it by itself.
==================  ===========================================  ===============================================

The cores, the memory stop and the page-table path must be reset with the block's core domain, because the credits
on both ends restart at their reset counts.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9
straps at 10 um that carry power only. The chip connects to the M9 straps, which run the whole height of the block
(y = 1.071 to 206.289 um) and are the ``VDD`` and ``VSS`` pins of the abstract:

====  =====  ======  ========================================  ======
net   layer  width   x of the left edge                        straps
====  =====  ======  ========================================  ======
VSS   M9     1.6 um  4.28 um, then every 10 um to 144.28 um    15
VDD   M9     1.6 um  7.48 um, then every 10 um to 137.48 um    14
====  =====  ======  ========================================  ======

The block's drop figures assume the chip's bump array feeds these straps with each rail's bumps on a 40 um pitch
and 16 um pads, the VSS array half a pitch off the VDD array in both directions, and sources on the M9 straps under
each pad (``signoff/dcc_power.toml`` lists the points, written by ``make bump-sources``). A different bump plan
changes the block's drop and must be analysed again.

==========================================  ==========  ==========
figure (R26, estimate)                      VDD         VSS
==========================================  ==========  ==========
static drop inside the block                0.93%       1.11%
left of the chip's 2% for the levels above  1.07%       0.89%
==========================================  ==========  ==========

The drop is an estimate: it takes each SRAM as 3 mW, and the block's power on the sustained workload is 75.5 mW
(R26, estimate). The levels above the M9 straps (bumps, package and board) must stay within what is left.

Scan
----

The block is fully scanned with 16,968 scan flip-flops in eight chains (R26). Chains 0 to 6 are on ``core_clk`` and chain 7
on ``fab_clk``, and chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode the tester holds
``scan_en`` high, both clocks run at 100 MHz, and every port has a 4 ns budget. In functional operation the chip
holds ``scan_en`` low. Every clock gate takes ``scan_en`` as its test enable, so every gated flip-flop shifts. The
kit's scan flip-flop has only an inverted output, so each chain inverts at every stage.

=====  ============  ======
chain  clock         length
=====  ============  ======
0-6    ``core_clk``  2,411 (chains 1, 3, 5 and 6: 2,412)
7      ``fab_clk``   87
=====  ============  ======

No chain ends on the first stage of a synchronizer. The first flip-flop of each chain is a port register near the
mean clock arrival, and each scan output is driven by a buffer at its pin. The shift simulation (``make scan-sim``)
passed on all eight chains of R26's final netlist.

System rules
------------

These rules are not checked by the block. Breaking one corrupts data without any error.

* Software marks a page non-cacheable (PTE bit NC) whenever more than one PTE maps it, in any slot or any cluster.
  A process whose threads run in more than one cluster has all its pages marked NC, because its page table is walked
  by more than one block and frame numbers are local to a block.
* Before a process moves to another cluster, software evicts its cached pages with the evict-page command.
* Software changes the PTE of a cached page only as the Command registers paragraph of the Registers section of the
  Matera-DCC interface describes.
* Software clears the reverse-map region (``2 * FRAME_COUNT`` 64-bit words at RMAP_BASE) before it sets
  ``CONTROL.ENABLE``, and changes FRAME_COUNT and RMAP_BASE only while ENABLE is clear and the block is idle.
* Software keeps the water marks at ``low < high < FRAME_COUNT`` and ``high`` at most 256.
* The memory stop orders every later read or write of a page behind earlier writes to that page, for DRAM-cache
  frames and for off-package pages alike. The block has no write response and relies on this order when it refills
  a page soon after writing it back.
* The cores, the memory stop and the page-table path share the block's core-domain reset.
* A core sends an eviction notice only for a TLB entry that it replaced, never for one that a shootdown removed, and
  handles responses and shootdowns in arrival order. It sends a notice for a frame ``F`` only while it holds no TLB
  entry naming ``F``, and drops an unsent notice for ``F`` when a response naming ``F`` arrives.
* A core keeps a miss stable while valid is high and ready is low, never has two misses to one ``{ctx, vpn}`` or two
  with one tag in flight, takes a response in every cycle, and acknowledges a shootdown only after it has handled
  every response that arrived before it.
* The page-table path answers every request exactly once, and performs requests to one word in the order it
  accepted them.
* The memory stop returns the beats of reads in command order and never sends more beats than it holds credits.

What rests on estimates
-----------------------

* The SRAMs have typical views only, which stand in at SS and FF. Every arc of the timing models that runs through a
  macro, and every slack of the block through one, is an estimate.
* The static drop and the power take each SRAM as 3 mW, and the drop rests on the bump plan above.
* R26 is not signed off. After its physical ECO, 185 clock pins are over 60 ps at TT (worst 136.6 ps, on
  reverse-map slot clock nets) and 28 port registers are more than 62.5 ps from the mean clock at SS (worst
  65.5 ps). Setup, hold, slew, routing, DRC and LVS pass.

Hand-off views
--------------

``make handoff`` builds the views from the final database of a run into ``build/dcc/handoff/``. The file
``manifest.txt`` there names the commit that wrote the views and the commit that built the database (recorded by
the finish stage), and gives every file's checksum. R26's views name commit bddc025 for the views and 23efea1 for the database, whose flow files are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - contents
     - how the chip checks it
   * - ``dcc.gds``
     - the layout, with the kit's cell layouts merged in
     - its own DRC and LVS of the chip, against ``dcc.v``
   * - ``dcc.v``
     - final netlist with ``VDD`` and ``VSS`` pins, fill and taps as placed
     - LVS of ``dcc.gds`` against it, and the same ports as ``dcc.lef``
   * - ``dcc.lef``
     - abstract: outline, pins, obstructions on M1 to M8 with M1 to M4 left open over the keep-out, ``VDD`` and ``VSS`` on M9
     - ``reports/abstract.txt``, and pin names against the GDS labels
   * - ``dcc.spef``
     - parasitics extracted from the final database with the kit's rules
     - flat timing with ``dcc.v`` reproduces the block's own figures
   * - ``dcc_func.sdc``, ``dcc_shift.sdc``
     - the functional and shift constraints as timed on the extracted tree; their port delays name internal register pins, so they serve only with the flat netlist
     - the port budgets under Pins
   * - ``dcc_SS.lib``, ``dcc_TT.lib``, ``dcc_FF.lib``
     - late timing models, one session a corner, from the functional constraints without driving cells
     - ``reports/port_timing.txt`` and ``reports/clock_tree.txt``, the tables here
   * - ``dcc_SS_min.lib``, ``dcc_TT_min.lib``, ``dcc_FF_min.lib``
     - early timing models, from the same sessions
     - ``reports/port_timing.txt``
   * - ``dcc_cells.txt``
     - the approved cell list, generated from the installed kit
     - every cell of ``dcc.v`` is on it
   * - ``reports/cells.txt``
     - the rule that made the list, and the cells removed by family
     - read beside the list
   * - ``reports/vt.txt``
     - instances and cell area by Vt, the SLVT share and the off-list instances
     - SLVT at most 32%, no off-list instance
   * - ``reports/clocks_*.txt``
     - register clock arrivals at each corner, from the routed database and SPEF
     - the model's clock tree path
   * - ``reports/ports_*.txt``
     - the block's own port timing at each corner
     - the models, in the table below
   * - ``manifest.txt``
     - the commits of the views and the database, and every file's checksum
     - the checksums of the files received

The approved list holds every kit cell with layouts in the three Vt flavours and Liberty at SS, TT and FF, except
logic cells below x1 drive (183 cells in 48 families). Fillers, decaps and taps are kept whatever their size. The
flow further keeps SLVT flip-flops, latches and clock gates out of the design. R26's routed database has 0 off-list
instances and an SLVT share of 0.19% by instance (699 of 367,005 with fill and taps) against the 32% cap.

Each corner has two timing models, written in a session that loads only that corner's libraries, because with
several corners loaded the fast model gets the slow clock-to-output. The session reads the functional constraints
without their driving cells and stops if one remains, because ``write_timing_model`` adds a port's driver to every
arc. ``write_timing_model`` leaves the constraints' derates out and gives each output one clock-to-output, from
the late arrival. We therefore keep only its arcs and load tables, and fill them with the block's own figures from
the same session:

* the late model (``dcc_SS.lib``) holds, at each load of an output's table, the arrival of the path that the block
  times as latest at that output, and the early model (``dcc_SS_min.lib``) that of the earliest,
* a table whose interpolation at 10 fF falls short of the block's figure is moved by the shortfall,
* both hold the block's setup and hold at each input and its early and late clock tree paths,
* the asynchronous resets keep the arcs that ``write_timing_model`` gives them, because the block bounds them by a
  path delay and checks no setup or hold on them.

The chip must read the late model as the block's maximum library and the early model as its minimum library (in
OpenSTA ``read_liberty -max`` and ``read_liberty -min``, or ``define_scene -liberty_max`` and ``-liberty_min``).
The figures carry the block's derates, so the chip must not derate the block's instance again. The session reads
both models back and stops on any message. The block's own figures beside the models come from a session of the
same kind, with the same parasitics and constraints.

The table gives, for each interface, the models' worst setup and hold at an input, the late model's latest and the
early model's earliest clock-to-output at 10 fF, beside the block's own. For an input, the block's figure is the
data path from the pin plus the register's setup (or hold), less (or plus) the clock latency to that register,
taken on the port's worst path. A search from all inputs at once can leave a port's worst path out where the paths
of several ports meet, so each port's worst slack found is compared with the worst slack at the pin, and a port
that differs is searched on its own. For an output the figure is the arrival at the pin on the path that the
block times as worst. All count from the clock edge at the clock pin. The table is written by
``scripts/port_timing.py`` from the Liberty views and the block's own port timing. The script fails the hand-off
when a port is optimistic in the models, that is when its setup or hold lies below the block's, or its latest
clock-to-output is earlier or its earliest later than the block's, by more than the 0.05 ps of rounding. It also
fails when a figure of the models lies more than 5 ps on the safe side of the block's, because the chip would then
be held to paths that the block does not have.

.. include:: tables/port_timing.rst

In R26's views every figure of the models equals the block's own within 0.1 ps, and the check passes at every
interface and corner. R20's views were written by ``write_timing_model`` alone and were optimistic: their earliest
clock-to-output was up to 81.8 ps later than the block's (``pt_*`` at SS), and the memory outputs' latest was
38.9 ps earlier at SS.

``ahb_trans[0]`` has no arc in the models because the block does not read it (HTRANS[0] does not tell SEQ from
NONSEQ for this slave).
