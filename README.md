# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 61,000 cells after
synthesis.

![Routed layout (R09), flip-flops coloured by unit](runs/layout.png)

## Targets and measured results

R08 is the last uninterrupted `make signoff` from a clean checkout (commit 8bb88d7). R09 repeats global routing and
every later stage from R08's clock-tree checkpoint with two fixes (global-route repair and the ECO by
`replace_cell`), and gives the best figures so far.

| target | limit | R08 | R09 |
|---|---|---|---|
| core clock setup | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | -6.8 ps, 1 endpoint | -27.4 ps, 2 endpoints (port to clock-gate enable) |
| hold | met at SS, TT and FF (8 ps uncertainty) | -94.8 ps at FF (166 endpoints, 2.27 ns) | -71.2 ps at FF (67 endpoints, 0.67 ns), -42.7 ps at SS (6) |
| page throughput (`page_cycles`) | at most 128 cycles a page | 128 | 128 |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024 | 1,024 |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | 7 |
| cells | about 47,000 planned, at most 94,000 | 60,872 after synthesis, 70,034 placed (sign-off count) | 71,875 placed (sign-off count) |
| outline | 1.4:1 rectangle, 54% starting utilization, fixed at RTL freeze | 147.96 x 207.36 um die, 53.96% | same |
| keep-out | 25 um square at the north-east corner, M1 to M4 blocked | placement and M1 to M4 blockages, no cell, wire or pin there (`scripts/check_floorplan.py`) | same |
| pin edges | miss and shootdown west, memory and page table east, AHB, clocks and scan south | 1,818 pins, none misplaced | same |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7 | same |
| routing, DRC, LVS | no marker, no class of error beyond a stock block's | 0 router markers, 757 mm; drc passes; routing and lvs fail on 142 nets that the ECO left unrouted | 0 router markers, 783 mm; routing, drc and lvs pass |
| scan | full scan, eight chains, a shift simulation through each | 16,315 scan flops, seven chains on `core_clk`, one on `fab_clk`; the shift simulation passes on all eight | the same chains; the shift simulation passes on all eight |
| off-list instances | 0 | 0 (`scripts/check_cells.py`) | 0 |
| SLVT share | at most 32% | 0.08% (no SLVT flop or clock gate) | 0.08% |
| slew | Liberty limits | 215 pins over 320 ps at SS, worst 515 ps | 337 pins over 320 ps at SS, worst 544 ps |
| port buffers | a buffer at each port | every input; 7 scan outputs without | same (the scan output buffers came after R09) |
| clock pin slew | at most 60 ps at TT | 16 pins over, worst 103.6 ps | 60 pins over, worst 133.9 ps |
| port skew | port registers within 62.5 ps of the mean | 40 over, worst 93.0 ps | 40 over, worst 113.5 ps |
| static IR drop | at most 2% a rail | 0.93% VDD, 1.08% VSS (estimate, SRAMs at 3 mW) | 0.94% VDD, 1.08% VSS (estimate) |
| mutants, coverage | 26 of 30 and 14 of 20 caught, 90% lines and branches | 29 of 30 and 20 of 20; 97.3% lines, 95.9% branches | pass |
| power | on the sustained workload (`+test=workload`) | 74.3 mW (estimate, SRAMs at 3 mW) | 74.5 mW (estimate) |

The SRAMs have typical-only timing views from the kit, so every slack that runs through a macro is an estimate, and
so are the power and IR-drop figures, which take each SRAM as 3 mW. The block is flat, so flat timing across a
hierarchy is the block's own timing: there is one level.

## Status

The block is routed to GDS and **not signed off**. R08, an uninterrupted `make signoff` from a clean checkout,
reached GDS and a whole `signoff` run with the verdict SIGNOFF FAIL (20 checks passed): its ECO had left 142 nets
without wires, so routing, lvs and parasitics failed and the SDC and Liberty hand-off views were not written. R09
repeated the stages from global routing on, with the ECO fixed and hold repaired on the global routes, and its
verdict was SIGNOFF OPEN: 24 checks passed, and rtl, slack, clocks, electrical and record are open, each miss on a
row of `signoff/pending` with its figure. The records are `runs/r08_second_full_pass.rst` and
`runs/r09_global_route_repair.rst`.

Open items: hold (-71.2 ps at FF on 67 endpoints, scan links into reverse-map slots whose clock nets detour round
the crowded west edge; a global-route trial with more of M5 to M7 kept for routing removed most detours, and the
flow now uses it), setup on two port-to-clock-gate paths (-27.4 ps), slew on 337 pins after routing, port skew of
the memory command registers, clock-pin slew in the reverse-map slot subtrees, the rtl check's register matching
(low VPN bits that synthesis merges), and the seven scan-output buffers, which the flow adds since commit 068697a
but no routed run has yet. No clean `make signoff` has yet ended with an OPEN verdict. Known design weaknesses,
among them the protocol-model findings PM-1 to PM-9, are listed in `doc/design_review.rst`.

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
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stages, each with its checkpoint under `build/dcc/` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/dcc/handoff/` |
| `make model` | the Murphi protocol models (outside CI) |

The project's own checks cover what `signoff` does not measure: `scripts/check_cells.py` (off-list instances, SLVT
share), `scripts/check_floorplan.py` (utilization, outline, keep-out, pin edges, macro orientation, routing layers,
scan chains), `scripts/scan_shift.py` (a pattern shifted through every chain of the final netlist in Icarus) and the
four-state reset check in Icarus (`make xcheck`). Each is seen to fail on a bad input (`make check-tests`,
`make scan-sim-bad`, `make xcheck-bad`).

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and ordering cases
- `doc/integration.rst`: what the chip must provide, and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something
