# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 63,000 cells after
synthesis.

![Routed layout (R10), flip-flops coloured by unit](runs/layout.png)

## Targets and measured results

R10 is the last uninterrupted `make signoff` from a clean checkout (commit 5ab3505) and gives the best figures so
far. R09 was a partial run from R08's clock-tree checkpoint.

| target | limit | R09 | R10 |
|---|---|---|---|
| core clock setup | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | -27.4 ps, 2 endpoints (port to clock-gate enable) | -13.6 ps, 1 endpoint (port to clock-gate enable) |
| hold | met at SS, TT and FF (8 ps uncertainty) | -71.2 ps at FF (67 endpoints, 0.67 ns), -42.7 ps at SS (6) | -1.2 ps at FF (11 endpoints, 4.5 ps); met at SS and TT |
| page throughput (`page_cycles`) | at most 128 cycles a page | 128 | 128 |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024 | 1,024 |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | 7 |
| cells | about 47,000 planned, at most 94,000 | 71,875 placed (sign-off count) | 60,872 after synthesis, 71,873 placed (sign-off count) |
| outline | 1.4:1 rectangle, 54% starting utilization, fixed at RTL freeze | 147.96 x 207.36 um die, 53.96% | same |
| keep-out | 25 um square at the north-east corner, M1 to M4 blocked | placement and M1 to M4 blockages, no cell, wire or pin there (`scripts/check_floorplan.py`) | same |
| pin edges | miss and shootdown west, memory and page table east, AHB, clocks and scan south | 1,818 pins, none misplaced | same |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7 | same |
| routing, DRC, LVS | no marker, no class of error beyond a stock block's | 0 router markers, 783 mm; routing, drc and lvs pass | 0 router markers, 756 mm; routing, drc and lvs pass |
| scan | full scan, eight chains, a shift simulation through each | 16,315 scan flops, seven chains on `core_clk`, one on `fab_clk`; the shift simulation passes on all eight | the same chains; the shift simulation passes on all eight |
| off-list instances | 0 | 0 (`scripts/check_cells.py`) | 0 |
| SLVT share | at most 32% | 0.08% (no SLVT flop or clock gate) | 0.08% |
| slew | Liberty limits | 337 pins over 320 ps at SS, worst 544 ps | 148 pins over 320 ps at SS, worst 379 ps |
| port buffers | a buffer at each port | every input; 7 scan outputs without | pass |
| clock pin slew | at most 60 ps at TT | 60 pins over, worst 133.9 ps | pass, worst 47.3 ps |
| port skew | port registers within 62.5 ps of the mean | 40 over, worst 113.5 ps | 40 over, worst 89.4 ps |
| RTL match | final netlist equal to the RTL (rtl check) | 5,265 next states differ, 147 RTL registers unpaired | same (synthesis fixed after R10) |
| static IR drop | at most 2% a rail | 0.94% VDD, 1.08% VSS (estimate, SRAMs at 3 mW) | 0.96% VDD, 1.08% VSS (estimate) |
| mutants, coverage | 26 of 30 and 14 of 20 caught, 90% lines and branches | 29 of 30 and 20 of 20; 97.3% lines, 95.9% branches | the same |
| power | on the sustained workload (`+test=workload`) | 74.5 mW (estimate, SRAMs at 3 mW) | 74.5 mW (estimate) |

The SRAMs have typical-only timing views from the kit, so every slack that runs through a macro is an estimate, and
so are the power and IR-drop figures, which take each SRAM as 3 mW. The block is flat, so flat timing across a
hierarchy is the block's own timing: there is one level.

## Status

The block is routed to GDS and **not signed off**. R10, an uninterrupted `make signoff` from a clean checkout,
reached GDS, the project's own checks passed and the hand-off views were built. Its `signoff` run ended SIGNOFF FAIL
with 24 checks passed, only because the pending row for clock-pin slew had gone stale: that target is now met.
With the pending rows rewritten from R10's figures, a second whole `signoff` run on the same build ended
SIGNOFF OPEN (24 passed; open: rtl, slack, clocks, electrical, record). The record is `runs/r10_clean_full_pass.rst`.

Open items, each on a row of `signoff/pending` with its figure: setup on one port-to-clock-gate path (-13.6 ps),
hold at FF on 11 scan links into reverse-map slots (-1.2 ps), slew on 148 pins after routing, port skew of the
memory command registers (89.4 ps), and the rtl check's register matching. Synthesis (commit 24e244b) and the
clock tree (commit 5818079) have fixes for the last two since R10. R11, the run that carries them, was stopped in
detailed routing (`runs/r11_rtl_match_and_port_clocks.rst`): its second global routing lost 90 ps of setup on a
path that the repair before it had met, so a setup margin there is the next change. Known design weaknesses are listed in `doc/design_review.rst`.

The protocol-model findings PM-1 to PM-9 are fixed in the RTL since R10 and R11, with a directed bench case for
each (`runs/r12_protocol_fixes.rst`). The new netlist has 62,977 cells (60,890 before) and 54.9% starting
utilization in the frozen outline. R12 carried it through the clock tree only (+2.2 ps setup at SS, -0.9 ps hold
at FF), so the figures in the table above are R10's, on the RTL before the fixes.

R13, a `make signoff` at commit 45e35e0 with the ECO stage that adds hold buffers, reached global routing with no
overflow and then stalled in detailed routing (7 violations after 4 h), so the block after the protocol fixes has
no routed figures yet (`runs/r13_routed_eco_flow.rst`). At its global route, setup was -5.7 ps at SS and hold
-36.7 ps at FF, on scan links between reverse-map slots whose gated clock subtrees differ by up to 89 ps.

R14, a `make signoff` at commit ada1854 (routing stages at c88c068), repairs twice on the global routes and keeps
port nets from repair buffers. Its global route met setup (+10.3 ps at SS) and hold at SS and FF (+19.2 / +3.9 ps)
with no overflow and one slew pin (`runs/r14_release_run.rst`). The router now stops after 24 iterations and the
ECO stage routes the nets of any violation left again. R14's detailed routing converges slowly (47,840 violations
after the first iteration, 1,754 after the eleventh): the clock tree and hold repair raise the reverse-map areas
from under 80% to up to 97% cell area in 10 um bins, and most violations lie there. The block after the protocol
fixes therefore still has no signed-off figures, and the table above remains R10's.

R15 (`runs/r15_room_for_the_tree.rst`) found why: the tree builder moves each clock gate to the middle of the flops
that it clocks, and a reverse-map slot's nine flops lie up to 90 um apart, so a bank's slot gates and their
subtrees' first buffers meet at a few points. Its trials, from R14's placement, leave room beside the scan flops,
size the gated subtrees' clock buffers to their loads, pad the clock gates and clock buffers when they are
legalized, and order each scan chain with a cost for each step to another clock leaf (links within a leaf never
took a hold buffer). At global route the densest 10 um bin fell from 97.5% to 89.9% with no bin over 90%, with
0 overflow, +9.0 ps hold at SS and -5.8 ps at FF, and one setup miss (-49.8 ps, the port-to-clock-gate path). Its
detailed routing left 369 violations after its eleventh iteration, where R14 had 1,754; most lie in one west-edge
reverse-map window. It had not ended when these figures were recorded, and R15 is a set of trials from
R14's placement, not a run from a clean checkout, so the table above remains R10's.

R16 (`runs/r16_port_gates_and_pin_hold.rst`), a `make signoff THREADS=8` from a clean checkout at commit ac1553e,
carries one RTL change: the miss port registers' clock gates open on the registered ready, so that no request
input reaches a clock-gate enable (that path missed setup in R10, R11, R14 and R15). Bench, coverage and mutants
pass on it. Its global route had no overflow but ended at -191.1 ps of setup at SS, and its detailed routing
converged like R14's (3,244 violations after its eleventh iteration). After its clock tree, 3,526 hold buffers
stood between the input pins and their registers: an input's minimum delay counts from the reference register's
early latency and the register's hold from its own late latency, so an input register at the mean needs about
45 ps of data path at FF.

R17 (`runs/r17_input_registers_ahead.rst`), a `make signoff THREADS=8` in a clean clone of commit 235a92e, clocks
the input port registers about 30 ps at SS ahead of the mean. Its clock tree has 2,568 hold buffers behind the
input pins and 5,576 in all (R16: 3,526 and 6,742), and its global route, with a third repair round for setup,
ends with no overflow at +10.4 ps of setup at SS and -19.6 ps of hold at FF on a few endpoints. The global-route
stage added hold buffers behind the pins again (3,368); on trial T2's global routes every input path then has at
least 12 ps of hold at FF beyond the stage's 10 ps margin. R17's detailed routing (3,988 violations after its sixth
iteration, R16 5,531) had not ended when it was recorded, so the block after the protocol fixes still has no routed, GDS or sign-off figures, and the table above remains
R10's. One group of R17's input registers was 93.1 ps ahead of the mean at SS, over the port skew limit; commit
36d7d38 steps such a group back down its branch. Trial T2 of that commit from R16's placement ended its global
route at +10.9 ps of setup at SS and -4.4 ps of hold at FF, but one input register drifted to 69.9 ps ahead of
the mean, so commit 0f36b4f aims at 25 ps and allows 40 ps (not yet run).

R18 (`runs/r18_port_budget_reference.rst`), a `make signoff THREADS=8` in a clean clone (commit 91788ee to the
clock tree, a5580ba from global routing), found why the global-route stage over-repaired the inputs: each stage
read the SDC before its parasitics, so the port budgets counted from a reference register chosen on arrivals
without wires, which was early on the routed tree. With the SDC read again after each estimate and extraction, the
global route ends with no overflow at +10.4 ps of setup at SS, +8.5 ps of hold at SS and -2.4 ps at FF on one
endpoint, with 8,318 hold buffers (R17: 9,630) and 2,110 behind the input pins (R17: 3,368). Its detailed routing
converges better than R17's (566 violations after its fifteenth iteration) but had not ended when it was recorded;
most violations lie in the west reverse-map window, where slot clock nets detour at two to three times their
estimated wire and scan links between slots then need hold buffers. Trial T5 of its global route with the clock
nets on M4 to M7 met hold at every corner (+12.9 ps at SS, +4.3 ps at FF, +10.7 ps of setup) with 454 fewer hold
buffers, and commit cbbbc64 adopts it (not yet routed in detail). So the block after the protocol fixes still has
no routed, GDS or sign-off figures, and the table above remains R10's.

## RTL freeze

RTL freeze was declared at commit 85c5b78, on the RTL of commit dea6ec5, the last one that changed `rtl/` or
`design.json`. The outline is fixed from that netlist at 54% starting utilization and 1.4:1 (147.96 x 207.36 um
die, derivation in `doc/spec.rst`, Floorplan), and `frozen_die_width` in `flow/settings.tcl` holds it. A later RTL
change needs a reason from a report, a review or a failing test.

## Build and test

The project needs the installed `signoff` command (the sign-off checks; only its SIGNOFF PASS signs the block off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, cell, scan and bump-source checks, `signoff run --early` on the placed database, and the layout picture |
| `make signoff` | the whole block from a clean checkout: every stage to GDS, `signoff run signoff/dcc.toml`, the project's own checks (below) and the hand-off views; it takes hours |
| `make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | the flow stages, each with its checkpoint under `build/dcc/` |
| `make handoff` | the views for chip integration under `build/dcc/handoff/`: GDS, netlist with supply pins and fill, abstract LEF, Liberty at SS, TT and FF, SPEF, SDC for both modes, the approved cell list, reports of cells by Vt, clock arrivals and port timing, and a manifest naming the commits |
| `make handoff-tables RUN=name` | the tables of `doc/integration.rst` from a hand-off folder |
| `make model` | the Murphi protocol models (outside CI) |

The project's own checks cover what `signoff` does not measure: `scripts/check_cells.py` (off-list instances, SLVT
share), `scripts/check_floorplan.py` (utilization, outline, keep-out, pin edges, macro orientation, routing layers,
scan chains), `scripts/scan_shift.py` (a pattern shifted through every chain of the final netlist in Icarus) and the
four-state reset check in Icarus (`make xcheck`). The hand-off has its own: `scripts/check_abstract.py` (outline,
pin edges and layers, keep-out and obstructions of the LEF), and the tables of `scripts/port_timing.py` and
`scripts/clock_table.py`. Each is seen to fail on a bad input (`make check-tests`, `make scan-sim-bad`,
`make xcheck-bad`).

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and ordering cases
- `doc/integration.rst`: what the chip must provide, and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something
