Matera-DCC integration notes
============================

The chip carries eight copies of ``dcc``, one for each eight-core cluster. Each copy is a flat hard block with ten SRAM
macros. This note lists what the chip must provide and what it gets.

Requirements on the system
--------------------------

These rules are not checked by the block. Breaking one corrupts data without any error.

* Software marks a page non-cacheable (PTE bit NC) whenever more than one PTE maps it, in any slot or any cluster.
  A process whose threads run in more than one cluster has all its pages marked NC, because its page table is walked
  by more than one block and frame numbers are local to a block.
* Before a process moves to another cluster, software evicts its cached pages with the evict-page command.
* Software changes the PTE of a cached page (VC set) only by the evict-page sequence: INV_COMMAND 3 with the frame
  in EVICT_FRAME, wait until COMMAND_STATUS shows not busy, change the PTE, then INV_COMMAND 4 with its ``{slot, vpn}``.
  A PTE with VC clear may be changed and is then invalidated with INV_COMMAND 1. Note that this races with a fill
  that the block starts on the same page at that moment, and the fill's PTE writes can then overwrite the change.
  The design review lists this as PM-1, still open.
* Software clears the reverse-map region (``2 * FRAME_COUNT`` 64-bit words at RMAP_BASE) before it sets
  ``CONTROL.ENABLE``, and changes FRAME_COUNT and RMAP_BASE only while ENABLE is clear and the block is idle.
* The memory stop orders every later read or write of a page behind earlier writes to that page, for DRAM-cache
  frames and for off-package pages alike. The block has no write response and relies on this order when it refills
  a page soon after writing it back.
* The cores, the memory stop and the page-table path share the block's core-domain reset. Credits restart at 128
  inbound (held by the stop) and 32 outbound (held by the block).
* A core sends an eviction notice only for a TLB entry that it replaced, never for one that a shootdown removed, and
  handles responses and shootdowns in arrival order.

Clocks and resets
-----------------

==============  ==========  ===============================================================
pin             frequency   notes
==============  ==========  ===============================================================
``core_clk``    800 MHz     all ``miss_``, ``sd_``, ``pt_`` and ``mem_`` ports
``fab_clk``     400 MHz     AHB-Lite and ``fab_irq``; asynchronous to ``core_clk``
``core_rst_n``  async       synchronized inside; hold low for at least four ``core_clk`` cycles
``fab_rst_n``   async       synchronized inside; hold low for at least four ``fab_clk`` cycles
==============  ==========  ===============================================================

In scan shift mode both clocks run at 100 MHz and ``scan_en`` is high. There are eight chains, seven on ``core_clk``
and one on ``fab_clk``.

Port timing
-----------

Every port is registered inside the block. Input and output budgets count from the mean clock arrival at the block's
port registers, so the chip can treat the block as a register at each port with the insertion delay of the block's
tree.

=========================================  ==========  ======================
ports                                      edge        external delay
=========================================  ==========  ======================
``miss_*``, ``sd_*``                       west        625 ps
``mem_*``                                  east        440 ps
``pt_*``                                   east        500 ps
``ahb_*``, ``fab_irq``                     south       1.0 ns
clocks, resets, ``scan_*``                 south       4 ns in shift mode
=========================================  ==========  ======================

Floorplan constraints
---------------------

* The north-east corner holds a 25 um square keep-out for the chip's process and thermal monitor. The block places no
  cell there and draws nothing on M1 to M4 there. No pin lies on its edges.
* Signals use M1 to M7. M8 and M9 carry only the block's power grid, which the chip's bump array feeds. The M9
  straps (1.6 um wide) alternate VSS and VDD with a 10 um pitch for each rail, so a 16 um bump pad over the block
  covers one or two straps of its rail. The drop figures assume each rail's bumps on a 40 um pitch, the VSS array
  half a pitch off the VDD array in both directions (``signoff/dcc_power.toml`` lists the source points).
* The static IR drop inside the block is within its share of the chip's 2% budget for each rail.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/dcc/handoff/``.

================  ==================================================================================
file              contents
================  ==================================================================================
``dcc.gds``       the layout, with the kit's cell layouts merged in
``dcc.lef``       abstract: pins, and obstructions over every occupied layer
``dcc.v``         final netlist, without filler and tap cells and without supply pins
``dcc.spef``      parasitics extracted with the kit's rules
``dcc.sdc``       the functional constraints as timed on the extracted tree
``dcc_SS.lib``    timing model at SS (0.63 V, 100 C)
``dcc_TT.lib``    timing model at TT
``dcc_FF.lib``    timing model at FF
================  ==================================================================================

Each timing model is written in a session that loads only its corner's libraries, from the functional SDC without
its driving cells, because write_timing_model would otherwise add the port drivers' delay to every arc and, with
several corners loaded, give the fast model the slow clock-to-output. The SRAMs have only typical views, so every arc
through a macro is an estimate. The clock arcs include the block's insertion delay. ``dcc.sdc`` names internal
register pins as the reference of its port delays, so it serves only with the flat netlist.

The block is flat, so there is no lower level whose timing or IR drop adds to the block's own.
