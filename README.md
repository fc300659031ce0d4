# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 59,000 cells.

![Placed layout](runs/place.png)

The design is **not signed off**. It has been placed, not routed; see the status below.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C, 5% OCV | placed WNS see `runs/` (ideal clocks, scan flops in) | R02 |
| fabric clock | 400 MHz | see `runs/` | R02 |
| hold at FF | met | not run (no clock tree yet) | |
| page throughput (`page_cycles`) | at most 128 cycles a page | 128 | bench `+test=workload` |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024 | bench `+test=hits` |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | bench `+test=hits` |
| cells | about 47,000 planned, at most 94,000 | 59,358 after synthesis | R01 |
| outline | 1.4:1 rectangle, 54% starting utilization | see `runs/` | R02 |
| keep-out | 25 um square, north-east, M1 to M4 blocked | held by `scripts/check_floorplan.py` | R02 |
| layers | signals M1 to M7, M8 and M9 power only | held by the flow settings | R02 |
| off-list instances | 0 | see `runs/` | R02 |
| SLVT share | at most 32% | see `runs/` | R02 |
| static IR drop | at most 2% a rail | not run | |

## Status

Closed: the full-size RTL of every unit with its ten SRAMs, the self-checking testbench (twelve runs, all passing),
the protocol models, the constraints of both modes, and the flow through scan insertion and detailed placement.

Open: clock tree, routing, the ECO stage, hand-off views, power and IR drop, and a whole `signoff` run. The items
that `signoff` fails are listed in `signoff/pending`.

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
