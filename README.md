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

The block is **not signed off**. R10, an uninterrupted `make signoff` from a clean checkout, is the last run that
reached GDS and a whole `signoff` run (SIGNOFF OPEN: 24 checks passed; open: rtl, slack, clocks, electrical,
record; `runs/r10_clean_full_pass.rst`). Its open items stand on the rows of `signoff/pending` with their figures:
setup on one port-to-clock-gate path (-13.6 ps), hold at FF on 11 scan links into reverse-map slots (-1.2 ps), slew
on 148 pins after routing, port skew of the memory command registers (89.4 ps) and the rtl check's register
matching. Known design weaknesses are listed in `doc/design_review.rst`.

R10 is on the RTL before the protocol-model fixes PM-1 to PM-9 (`runs/r12_protocol_fixes.rst`: 62,977 cells after
synthesis, 54.9% starting utilization in the frozen outline; R12 itself went only to the clock tree). Every run
on the fixed RTL since then, R13 to R19, reached detailed routing and was stopped there; trial T6 routed clean but
was stopped in its ECO stage. So the table above is still R10's. What each one found, with its record in `runs/`
and its row in `runs/index.rst`:

| run | commit | reached | what it found and what changed after it |
|---|---|---|---|
| R13 | 45e35e0 | detailed route | a full second global routing undid the repair before it; detailed routing stalled |
| R14 | c88c068 | detailed route | two repair rounds on the global routes met timing (+10.3 ps setup, +3.9 ps hold at FF); routing slow where reverse-map slots crowd |
| R15 | 92d1ebd | detailed route (trials from R14's placement) | clock gates and their first buffers meet at a few points; room beside the scan flops and scan order by clock leaf cut the densest bin from 97.5% to 89.9% |
| R16 | ac1553e | detailed route | the miss port clock gates open on the registered ready (RTL); hold buffers behind the input pins |
| R17 | 235a92e | detailed route | input port registers clocked ahead of the mean; one group drifted 93 ps ahead |
| R18 | a5580ba | detailed route | the port budgets counted from a reference register chosen before parasitics; the SDC is now read again after each estimate and extraction |
| R19 | f9ff788 | detailed route (stopped) | clock nets on M4 to M7 and scan chains starting on register-tree flops; routing at 100 violations after iteration 20, its last iterations on one thread in the west reverse-map window |
| T6 | 0d9e8f2 | detailed route (trial from R19's placement) | the tree in a stage of its own, and the first buffer of each reverse-map slot's gated subtree removed in a new session: every scene met at global route; detailed routing clean after iteration 14 (1 h 19 min) |

R19 (`runs/r19_release_run.rst`), a `make signoff THREADS=12` in a clean clone of commit f9ff788, ended its global
route with no overflow, no slew pin, +11.0 ps of setup and +12.2 ps of hold at SS, and -3.6 ps of hold at FF on one
scan link between reverse-map slots; every port register lay within 57.3 ps of its clock's mean arrival at SS
(limit 62.5 ps). Resumed from that checkpoint at the same commit, its detailed routing reached 100 violations after
the 21st iteration, but from the fourteenth on each iteration ran on about one thread for 10 to 32 minutes on
the west reverse-map window, so it was stopped there and has no routed, GDS or sign-off figures. Trial T6, from
R19's placement, builds the tree in a stage of its own and removes the first buffer of each small gated subtree in
a new session (512 clock buffers): it met setup and hold at SS and FF at global route (+12.5 ps setup, +9.2 ps hold
at FF) with every port register within 54.7 ps of the mean, at the cost of about 1,000 more hold buffers, and its
detailed routing ended with no violation after the fifteenth iteration (1 h 19 min at twelve threads; R19 had
1,432 violations after the seventh). Its ECO stage, started by hand, met setup and hold at SS, TT and FF by
flavour swaps and 21 hold buffers (+14.6 ps setup, +2.4 ps hold at FF, before its reroute), but left 32 pins over
their slew limit on one net whose driver is already the largest buffer, and was still rerouting at the stop. The flow has T6's form from commit
0d9e8f2; the release run is the next `make signoff` of a commit with it.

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
| `make synth`, `make place`, `make clock-tree`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | the flow stages, each with its checkpoint under `build/dcc/` |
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
