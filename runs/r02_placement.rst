R02: floorplan, scan and placement of the full design
=====================================================

Commit dea6ec5, ``make flow-ci`` with 8 threads: synthesis, floorplan, power grid, scan replacement, timing-driven
global placement with chain stitching, repair and detailed placement, then the project's checks and
``signoff run --early`` on the placed database.

Picture: ``place.png`` (flip-flops coloured by unit; red miss table, blue walker, orange reverse map, purple mover,
pink ordering, green allocator, olive registers; grey other logic; dark grey SRAMs; the keep-out hatched at the
north-east corner).

Outline and placement
---------------------

======================================  ======================================
figure                                  value
======================================  ======================================
synthesized cells                       61,123 (16,316 flip-flops)
cell area at synthesis                  9,445 um2, macros 6,390 um2
die                                     147.96 x 207.36 um (1.40:1)
core                                    145.80 x 205.20 um
starting utilization                    0.540 of the core less the keep-out
placed instances, area                  66,291, 17,316 um2 with macros
placed utilization                      0.590 of the core less the keep-out
off-list instances, SLVT share          0, 0.0%
scan chains                             7 x 2,318 on ``core_clk``, 1 x 89 on ``fab_clk``
======================================  ======================================

Timing after placement (SS, ideal clocks, placement parasitics)::

    worst slack max 84.95
    tns max 0.00
    u_walker              2         84.9  u_walker.u_pte_tag.u_macro/ce_in

The worst path starts at the evictor's back-end state (``u_evict.back_step``), passes 16 logic levels through the
PTE-cache arbitration and ends at the tag SRAM's chip enable, 1,077 ps against 1,162 ps required. ``fab_clk`` has
996 ps of slack.

What the run decided
--------------------

* The first placement left ``scan_en`` unbuffered (186 ns slew), because the resizer skips a net that case analysis
  holds. The repair step now lifts the case analysis on that net and buffers it with a fanout of 24.
* Buffers added during placement had 5,630 unconnected supply pins, which the early sign-off run does not judge. Each
  stage now reconnects and checks every supply pin.
* The north SRAMs were 36 nm over the core edge after ``place_macro`` snapped them to tracks. They are now placed
  inside the core, and the flow stops on an illegal macro.
* One timing-driven pass at 20% overflow gave +15.2 ps on the first netlist, against +4.4 ps at 64% and +1.6 ps when
  a 40% setting ran no pass at all. Each pass costs about 8 minutes.

Runtime: synthesis 108 s, floorplan 12 s, power grid 56 s, scan 11 s, global placement 447 s, detailed placement
146 s.

Not run: clock tree, hold at FF, routing, IR drop.
