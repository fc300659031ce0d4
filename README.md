# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 61,000 cells.

![Placed layout, flip-flops coloured by unit](runs/place.png)

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | +84.9 ps after placement (ideal clocks) | R02, commit dea6ec5 |
| fabric clock setup | 400 MHz, 75 ps uncertainty | +995.7 ps after placement (ideal clocks) | R02 |
| hold at FF | met | not run yet (no clock tree) | |
| page throughput (`page_cycles`) | at most 128 cycles a page | 128 | R03, bench `+test=workload` |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024 | R03, bench `+test=hits` |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | R03, bench `+test=hits` |
| cells | about 47,000 planned, at most 94,000 | 61,123 after synthesis, 66,291 placed instances | R01, R02 |
| outline | 1.4:1 rectangle, 54% starting utilization | 147.96 x 207.36 um die, 54.0% | R02 |
| keep-out | 25 um square at the north-east corner, M1 to M4 blocked | placement and M1 to M4 blockages, no cell or pin there | R02, `scripts/check_floorplan.py` |
| pin edges | miss and shootdown west, memory and page table east, AHB, clocks and scan south | 1,818 pins, none misplaced | R02 |
| layers | signals M1 to M7, M8 and M9 power only | flow settings held; no signal routed yet | R02 |
| scan | full scan, eight chains | 16,316 scan flops, seven chains on `core_clk`, one on `fab_clk` | R02 |
| off-list instances | 0 | 0 | R02, `scripts/check_cells.py` |
| SLVT share | at most 32% | 0.0% | R02 |
| static IR drop | at most 2% a rail | not run yet | |
| mutants, coverage | 85% and 70% caught, 90% lines and branches | 30 of 30, 20 of 20; coverage passed | R03 |

The SRAMs have typical-only timing views from the kit, so every slack that runs through a macro is an estimate.

## Status

The design is placed, not routed, and **not signed off**. Closed so far: the full-size RTL of every unit with its ten
SRAMs, the self-checking testbench (twelve runs, all passing, mutants and coverage met), the Murphi protocol models (whose open findings PM-1 to PM-9 are listed in `doc/design_review.rst`),
the constraints of both modes, and the flow through scan insertion and detailed placement with `signoff run --early`
passing. Open: clock tree, routing, the ECO stage, hand-off views, power and IR drop, the scan shift simulation, the
four-state reset simulation, and a whole `signoff` run. Known design weaknesses are listed in `doc/design_review.rst`.

## Build and test

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The Murphi models need
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan, cell and scan checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each with its checkpoint under `build/dcc/` |
| `make check-flow` | the project's own checks on the placed design |
| `make model` | the Murphi protocol models (outside CI) |

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers, resets and ordering cases
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something
