R23 and R24: the ECO's physical form, clock swaps and last swaps
=================================================================

R23 is ``make signoff THREADS=12 ECO_PHYSICAL=1`` in a clean clone of main at commit e3f0053, whose build folder was
seeded with R22's checkpoints through detailed routing (``route.odb``, ``route.spef`` and their stamps); the make
hashed them again and started at the ECO stage. Against R22 it changes the ECO stage only: its physical form (hold
buffers, fanout splits and larger drivers, routed again) and the new clock flavour swaps ahead of the data swaps
(``flow/eco.tcl``, CLOCK FLAVOUR SWAPS). R24 is ``make signoff-run own-checks THREADS=12 ECO_PHYSICAL=1`` in a clean
clone at commit 43fe4b1, seeded with R23's checkpoints through the ECO stage; it changes the finish stage only, by
last flavour swaps ahead of the fill (``flow/finish.tcl``, LAST SWAPS).

R23: ECO stage
--------------

The stage took 1,767 s (``reports/eco_summary.txt``), 1,430 s of it in the router.

- Clock swaps (``reports/eco_clock_swaps.txt``): six clock buffers to SLVT for clock pins over 55 ps at TT
  (``clkbuf_5_29_0`` and ``clkbuf_5_28_0_core_clk_regs`` of the ``pt_rsp_*`` registers, ``delaybuf_51_core_clk``,
  ``clkbuf_5_11_0_core_clk_regs`` and two reverse-map slot buffers), and ``clkbuf_5_4_0`` and
  ``clkbuf_5_5_0_core_clk_regs`` to RVT for the seven miss-port registers up to 67.5 ps before the mean at SS. In the
  stage's own timing the earliest port register went to -58.0 ps and the worst clock pin stayed at 57.3 ps at TT.
- Data swaps: 14 for setup and 172 for hold. Fanout splits of two nets (52 and 62 loads) with 8 buffers, one driver
  resized, 86 hold buffers.
- Routing: 598 nets routed again (534 of them for pins joined across a router window), in one router run: 9,723
  violations after the first iteration, 0 after the seventeenth. No ``DRT-1231`` this time.
- On its own extraction (``reports/eco_slack.txt``): SS setup +6.4 ps, hold +2.5 ps at SS, +2.6 ps at TT, +0.5 ps
  at FF; 13 pins over the slew limit at SS, up to 326.2 ps, on nets that the router had routed again.

R23: sign-off
-------------

``signoff run signoff/dcc.toml -j 12`` (``build/signoff/dcc/report.json``) ended **SIGNOFF FAIL** with 24 passed:
routing (no marker), drc and lvs passed, and port skew passed at every corner (worst 57.8 ps at SS, against 67.8 ps
in R22; the ECO's own figure was 58.0 ps). routing and clocks failed only in part on the pending rows of R22 under
which nothing failed (``dcc:routing:*``, ``dcc:clocks:port_skew/*``). Left:

- slack: hold -0.8 ps at FF, 2 endpoints (1.2 ps in all), worst ``u_rmap.g_bank[0].g_slot[220].value_q[2]`` into
  ``u_rmap.g_bank[0].g_slot[51].value_q[5]/SI``, where the ECO's extraction read +0.5 ps; setup +6.4 ps.
- electrical: the 13 pins over the slew limit at SS, worst ``_075306_/A3`` at 326.2 ps.
- clocks: 10 clock pins over 60 ps at TT, worst ``u_mover.in_valid_q/CLK`` at 62.7 ps, although its net's driver
  ``clkbuf_5_11_0_core_clk_regs`` is now SLVT; the ECO's timing read that pin under 57.3 ps. A probe of R23's final
  database with sign-off's TT parasitics (``get_property slew_max`` on every clock pin) puts the other nine on
  ``clknet_5_29_0_core_clk_regs``, whose SLVT driver took its worst pin only from 62.5 to 61.4 ps: on these two
  branch nets the far pins' slew comes from the wire, not the driver, so a faster flavour does not repair it. The
  repair is a leaf buffer for those registers, at the clock-tree stage or as a physical edit of the ECO.
- record.

Figures: 77,108 cells placed, cell area 12,497 um2 (63.7%), 765 mm of wire, 1,004,067 vias, power 75.3 mW and IR
drop 1.02% VDD and 1.09% VSS (estimates), coverage 97.6% lines and 96.6% branches.

R24: finish stage
-----------------

The finish stage now times the ECO's database on the ECO's extraction before the fill and swaps flavours, which moves
no pin or wire (``reports/final_swaps.txt``): the driver of each pin over the slew limit to a faster flavour, and the
cells of each path under 4 ps of hold at SS or FF, its launching register included, to RVT where 100 ps of setup
remain at SS. On R23's ECO database one driver (``place2667``, BUFx5 to SLVT) took all 13 slew pins under the
limit, and 121 cells went to RVT for 102 hold endpoints under 4 ps: SS hold +2.5 to +5.9 ps, FF hold +0.5 to
+0.6 ps, setup unchanged at +6.4 ps. The FF endpoints left near zero are scan links whose launching register
feeds functional paths with less than 100 ps of setup at SS.

R24: sign-off
-------------

``signoff run signoff/dcc.toml -j 12`` on R24's GDS (``build/signoff/dcc/report.json``) ended **SIGNOFF FAIL** with 24
passed. slack passed (setup +6.4 ps at SS, +281.7 ps at TT, +344.8 ps at FF; hold +5.9 ps at SS, +7.1 ps at TT,
+1.9 ps at FF, in both modes), electrical passed (worst slew 314.6 ps at SS against 320 ps), routing, drc and lvs
passed on the design, and port skew passed at every corner (57.8 ps at SS). routing, slack and electrical failed
only on the pending rows of R22 under which nothing failed any more (``signoff/pending`` was rewritten from this
report afterwards). Left:

- clocks: the same 10 clock pins over 60 ps at TT as in R23 (worst ``u_mover.in_valid_q/CLK`` at 62.7 ps), which
  the finish stage's swaps do not touch.
- record.

Figures: 64,624 cells after synthesis, 77,108 placed, cell area 12,497 um2 (63.7%), 765 mm of wire, 1,004,067 vias,
power 75.3 mW and IR drop 1.02% VDD and 1.09% VSS (estimates), coverage 97.6% lines and 96.6% branches, mutants 28 of
30 and 20 of 20. The hand-off views were not built from R24; R22's are the latest. The routed picture is
``r24_layout.png``.

R24: own checks
---------------

``make -k own-checks`` in R24's clone (the sign-off run's make had stopped on its verdict before them): all passed.
``scripts/check_cells.py``: 0 off-list instances, SLVT 0.18% (659 of 371,375 instances), no SLVT flop or clock
gate. ``scripts/check_floorplan.py`` on the final database: starting utilization 55.66%, placed 64.95%, keep-out,
pins, macros and the eight chains. The scan shift simulation passed on all eight chains of the final netlist, its
bad case failed every planted defect with its own message (with the expected lengths now counted from the chain
list), and the four-state reset check and its bad case passed.
