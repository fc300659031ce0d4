# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 61,000 cells after
synthesis.

![Routed layout (R07), flip-flops coloured by unit](runs/layout.png)

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | WNS -48.1 ps, 28 endpoints, TNS -296 ps | R07 sign-off run |
| hold | met at SS, TT and FF (8 ps uncertainty) | WNS -78.6 ps at FF (703 endpoints), -85.5 ps at SS (148) | R07 sign-off run |
| page throughput (`page_cycles`) | at most 128 cycles a page | 128 | R03, bench `+test=workload` |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024 | R03, bench `+test=hits` |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | R03, bench `+test=hits` |
| cells | about 47,000 planned, at most 94,000 | 61,123 after synthesis, 70,356 routed (taps and fill aside) | R01, R07 |
| outline | 1.4:1 rectangle, 54% starting utilization, fixed at RTL freeze | 147.96 x 207.36 um die, 53.96% | R02, R07 |
| keep-out | 25 um square at the north-east corner, M1 to M4 blocked | placement and M1 to M4 blockages, no cell, wire or pin there | R07, `scripts/check_floorplan.py` |
| pin edges | miss and shootdown west, memory and page table east, AHB, clocks and scan south | 1,818 pins, none misplaced | R07 |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7 | R07 |
| routing, DRC, LVS | no marker, no class of error beyond a stock block's | 0 router markers, 762 mm of wire; sign-off routing, drc and lvs pass | R07 sign-off run |
| scan | full scan, eight chains, a shift simulation through each | 16,316 scan flops, seven chains on `core_clk`, one on `fab_clk`; the shift simulation passes on all eight | R07, `scripts/scan_shift.py` |
| off-list instances | 0 | 0 | R07, `scripts/check_cells.py` |
| SLVT share | at most 32% | 0.00% (10 SLVT fillers, no SLVT logic) | R07 |
| slew | Liberty limits | 233 pins over 320 ps at SS, worst 589 ps on a scan input | R07 sign-off run |
| static IR drop | at most 2% a rail | 3.14% VDD, 2.98% VSS (estimate, SRAMs at 3 mW) | R07 sign-off run |
| mutants, coverage | 26 of 30 and 14 of 20 caught, 90% lines and branches | 30 of 30, 20 of 20 (R03); both checks pass | CI, R07 sign-off run |
| power | on the sustained workload (`+test=workload`) | 74.1 mW (estimate, SRAMs at 3 mW) | R07 sign-off run |

The SRAMs have typical-only timing views from the kit, so every slack that runs through a macro is an estimate, and
so are the power and IR-drop figures, which take each SRAM as 3 mW. The block is flat, so flat timing across a
hierarchy is the block's own timing: there is one level.

## Status

The block is routed to GDS and **not signed off**. R07 is the first full pass: `make signoff` from a clean
checkout reached the GDS, the hand-off views and a whole `signoff` run, whose verdict was SIGNOFF FAIL with 23 checks
passed and rtl, ir, slack, clocks, electrical and record failed. Each miss now stands in `signoff/pending` with its
figure, and `runs/r07_first_full_pass.rst` has the diagnosis. The project's own checks all passed on the final
design. The open items are hold at every corner (the routed clock tree's skew in the reverse-map region), setup by
48 ps, slew on the scan links that the chain reordering made long, port buffers, IR drop at the staging SRAMs, the
rtl check's register matching, and the ECO stage, whose routing stops on pins without access points (DRT-1231) and
which is therefore not yet on the path to the GDS. Known design weaknesses, among them the protocol-model findings
PM-1 to PM-9, are listed in `doc/design_review.rst`.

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
