# Matera-DCC

Matera-DCC is the translation and page-fill controller of the in-package DRAM cache of a 64-core server processor,
one block for each eight-core cluster. It serves the cores' translation misses from a PTE cache and a page walker,
allocates DRAM-cache frames from a free-frame queue, moves 4 KB pages through a SEC-DED-checked staging buffer,
keeps the reverse map from frame to page with per-core residence bits, and evicts frames in the background with
shootdowns. The block is flat, in ASAP7 at an 800 MHz core clock, with 10 SRAM macros and about 66,000 cells after
synthesis.

![Routed layout of R26 (the RTL with PD-1 to PD-11 repaired), flip-flops coloured by unit](runs/r26_layout.png)

## Targets and measured results

Release 1.0 is commit a805cf6 (tag `v1.0`). Its release run, R20 (`runs/r20_release.rst`), is a `make signoff
THREADS=12` in a clean clone: every stage to GDS, the whole `signoff run`, the project's own checks and the hand-off
views. The block is **not signed off**: the run ended SIGNOFF OPEN (25 checks passed; open: slack, clocks,
electrical, record). R26 (`runs/r26_pd10_pd11.rst`) is the layout of the current RTL, with the port defects PD-1 to
PD-11 repaired: every stage through routing from a clean clone at commit ce70546, then the ECO in its physical form
without clock leaf clones, the finish stage and sign-off at commit 23efea1, the own checks and the hand-off views. Its sign-off run
ended SIGNOFF FAIL with 24 checks passed, where routing, slack and electrical failed only on pending rows that
nothing failed under any more (since removed): setup, hold, slew, routing, DRC and LVS pass, and its misses are 185
clock pins over 60 ps at TT and port skew at SS (65.5 ps). R24
(`runs/r23_physical_eco.rst`), on the RTL before PD-8 to PD-11, had only a clock-pin miss left (10 pins, 62.7 ps). Figures are sign-off's unless a script is named.

| target | limit | R20, release 1.0 (a805cf6) | R26, current RTL (ce70546 to 23efea1) |
|---|---|---|---|
| core clock setup | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | +24.0 ps (met at SS, TT and FF) | +4.1 ps (met at SS, TT and FF) |
| hold | met at SS, TT and FF (8 ps uncertainty) | -22.0 ps at SS, -9.5 ps at TT, -5.2 ps at FF, on one scan link (3 endpoints at FF, 6.7 ps in all) | +4.7 ps at SS, +4.3 ps at TT, +2.6 ps at FF (met) |
| page throughput (`page_cycles`) | at most 128 cycles a page, fills and writebacks, at a stop that answers reads 120 cycles after the command and returns credits 26 cycles after the beat | 128, with a stop of no read latency; 139 at the stated latencies on its RTL (PD-5) | 128 at the stated latencies |
| hit stream (`hit_cycles`) | at most 1,024 cycles for 1,025 responses | 1,024, only while the answered frames share no reverse-map entry (`+test=hits`); with frames that share entries 1,025 hits take 14,158 cycles (`+test=rates`, DR-10), a miss | 1,024 on the same terms; 14,792 cycles with frames that share entries, a miss (DR-10) |
| hit latency (`hit_latency`) | at most 8 cycles | 7 | 7 |
| cells | about 47,000 planned, at most 94,000 | 63,255 after synthesis, 74,498 placed (sign-off count) | 66,286 after synthesis and 78,084 placed (sign-off count), 60,826 without buffers and ties |
| outline | 1.4:1 rectangle, 54% starting utilization, fixed at RTL freeze | 147.96 x 207.36 um die, 54.93% starting utilization (`scripts/check_floorplan.py`) | the same die, 56.36% starting utilization (`scripts/check_floorplan.py`) |
| keep-out | 25 um square at the north-east corner, M1 to M4 blocked | placement and M1 to M4 blockages, no cell, row or wire there (`scripts/check_floorplan.py`) | the same (`scripts/check_floorplan.py`) |
| pin edges | miss and shootdown west, memory and page table east, AHB, clocks and scan south | 1,818 pins, none misplaced | 1,818 pins, none misplaced |
| layers | signals M1 to M7, M8 and M9 power only | no signal wire above M7 | no signal wire above M7 |
| routing, DRC, LVS | no marker, no class of error beyond a stock block's | 0 router markers, 750 mm; routing, drc and lvs pass | 0 router markers, 814 mm; routing, drc and lvs pass |
| scan | full scan, eight chains, a shift simulation through each | 16,559 scan flops, seven chains on `core_clk` (2,353 to 2,354), one on `fab_clk` (87); the shift simulation passes on all eight | 16,968 scan flops, seven chains on `core_clk` (2,411 to 2,412), one on `fab_clk` (87); the shift simulation passes on all eight |
| off-list instances | 0 | 0 (`scripts/check_cells.py`) | 0 (`scripts/check_cells.py`) |
| SLVT share | at most 32% | 0.09% (346 of 379,977 instances; no SLVT flop or clock gate) | 0.19% (699 of 367,005 instances; no SLVT flop or clock gate) |
| slew | Liberty limits | 93 pins over 320 ps at SS, worst 413.7 ps, all on `scan_en`'s distribution | pass, worst 318.5 ps at SS |
| port buffers | a buffer at each port | pass | pass |
| clock pin slew | at most 60 ps at TT | pass, worst 51.8 ps | 185 pins over, worst 136.6 ps, on the gated clock nets of reverse-map slots in bank 1 (a miss) |
| port skew | port registers within 62.5 ps of the mean | 74 of 1,910 over at SS, worst 67.5 ps (the last flop of scan chain 0); met at TT and FF | 65.5 ps at SS, 28 of 1,911 over (a miss); met at TT and FF |
| RTL match | final netlist equal to the RTL (rtl check) | pass | pass |
| static IR drop | at most 2% a rail | 0.92% VDD, 1.08% VSS (estimate, SRAMs at 3 mW) | 0.93% VDD, 1.11% VSS (estimate, SRAMs at 3 mW) |
| mutants, coverage | 26 of 30 and 14 of 20 caught, 90% lines and branches | 28 of 30 and 20 of 20; 97.4% lines, 96.4% branches | 28 of 30 and 20 of 20; 97.9% lines, 97.1% branches |
| timing models | a timing model for chip integration, never optimistic against the block | optimistic, a miss: earliest clock-to-output up to 81.8 ps later than the block's, latest memory output 38.9 ps earlier at SS | met: every figure of the late and early models is within 0.1 ps of the block's own at every interface and corner (`scripts/port_timing.py` on R26's views, `doc/tables/port_timing.rst`) |
| power | on the sustained workload (`+test=workload`) | 75.0 mW (estimate, SRAMs at 3 mW) | 75.5 mW (estimate, SRAMs at 3 mW) |

The SRAMs have typical-only timing views from the kit, so every slack that runs through a macro is an estimate, and
so are the power and IR-drop figures, which take each SRAM as 3 mW. The block is flat, so flat timing across a
hierarchy is the block's own timing: there is one level.

## Status

The RTL has changed since R20: the port defects PD-1 to PD-11 of `doc/design_review.rst` are repaired, each with a
bench case that failed before its repair, and the whole bench passes at 16 and at 32 miss-table entries. PD-10 (an
eviction that reads a PTE with VC clear takes its frame as clean, so a frame left valid by a failed final write is
never written back over its page) and PD-11 (lock broadcasts are compared in all 45 address bits by waiting fills
and walks, so a false match costs no place in the allocation order) are the latest, with the bench cases
`orphan_writeback` and `matched_lock_bound`. R21 to R25 laid out the RTL of PD-1 to PD-9; R24's sign-off left only
10 wire-limited clock pins (62.7 ps at TT) and the record.

R26 (`runs/r26_pd10_pd11.rst`) laid out the current RTL from a clean clone. Synthesis gave 66,296 cells (56.36%
starting utilization in the fixed outline), global route ended with setup +10.3 ps, hold +12.1 ps at SS and +9.5 ps
at FF and no overflow, and detailed routing took 3,441 s to one marker. After the ECO in its swaps-only form,
`signoff run` failed on hold (-22.2 ps at SS), 40 slew pins, clock pins, port skew and that marker. The ECO's
physical form with clock leaf clones then routed its edits to four markers, but the clones moved the leaf buffers of
reverse-map slot gates apart, each gate's ICGx1 drove them over up to 57 um, and hold fell to -262 ps at SS. The
clones are off since commit 23efea1 (`ECO_CLOCK_CLONES=1` turns them on), and the physical form without them is the
default. It routed 68 hold buffers, two fanout splits, 13 larger cells and the routing stage's marker clean in one
router run, and its `signoff run` ended **SIGNOFF FAIL** with 24 checks passed, of which the failures of routing,
slack and electrical were only pending rows that nothing failed under any more (since removed). What is left stands
in `signoff/pending`:

- clock pin slew: 185 clock pins over 60 ps at TT, worst 136.6 ps, on reverse-map slot clock nets of bank 1 (R25:
  40 pins, 91.6 ps). Each slot's nine registers lie far apart, so the slot clock nets need a repair before routing.
- port skew: 65.5 ps at SS against 62.5 ps, 28 of 1,911 port registers (met at TT and FF).
- record: `runs/signoff.csv` is written with `--record` only from a run with no miss.

Setup (+4.1 ps), hold (+2.6 ps at FF), slew, routing, DRC and LVS pass. R26's own checks all passed on both
databases (cells, floorplan, scan shift of all eight chains and its bad case, four-state reset check and its bad
case). Its hand-off views, built from the final database, pass `scripts/port_timing.py` (`doc/integration.rst`). The release stays 1.0 (R20, the RTL before the port repairs). Known design
weaknesses are listed in `doc/design_review.rst`. Runs since the protocol-model fixes, with their records in
`runs/` and their rows in `runs/index.rst`:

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
| R20 | a805cf6 | GDS, sign-off run, hand-off (release 1.0) | routing clean after iteration 21 (1 h 52 min); the ECO's swaps alone met setup (+24.0 ps); hold on one scan link, slew on `scan_en`'s pins and port skew left |
| T7 | 4bb18f3 | global route (trial, R20's RTL) | chain ends near the mean clock; the scan_en split and far scan-link buffers after the third repair round left 9 slew pins and -1.2 ps of FF hold, so they moved ahead of the second |
| R21 | 1d96bbe | GDS, sign-off run (repaired RTL) | SIGNOFF FAIL: one clock feed net of the input registers at 391.7 ps of slew after the tree and 683.8 ps on the global routes; 19 router markers left at the east pin edge; hold -22.5 ps at FF |
| T8 | 0e1892d | global route (trial from R21's placement) | feed nets limited by slew: no pin over a limit after the tree; a reverse-map slot clocked 163 ps late after the second round, beside 912 scan_en and 256 scan-link buffers |
| T9 | 31cb7ff | global route (trial from T8's tree) | scan_en split only where near the slew limit, scan edits legalized with other cells locked; a slot gate still drove its subtree at 382 ps after the second round |
| R22 | 785e20d | GDS, sign-off run, own checks, hand-off (repaired RTL) | clock cells kept in place at global route: hold met there at SS and FF; routing 3,922 s to one marker; SIGNOFF FAIL, 22 passed, on small hold, slew, clock-slew and port-skew misses and two stale pending rows |
| R23 | e3f0053 | GDS, sign-off run (from R22's routed database) | the ECO's physical form with clock swaps: 598 nets routed clean, port skew met; hold -0.8 ps at FF, 13 slew pins, 10 clock pins over 60 ps at TT left |
| R24 | 43fe4b1 | GDS, sign-off run, own checks (from R23's ECO database) | last flavour swaps in the finish stage: hold and slew met; SIGNOFF FAIL with 24 passed, the 10 wire-limited clock pins and the record left |
| R25 | 19a579f, 6e285d6 | GDS, sign-off run, own checks, hand-off (PD-8 and PD-9) | the ECO's physical form stopped on DRT-1231 twice; with the swaps-only ECO SIGNOFF FAIL, 25 passed: hold -1.5 ps at FF, 36 slew pins at FF, 40 clock pins up to 91.6 ps at TT |
| R26 | ce70546, 23efea1 | GDS, sign-off run, own checks (PD-10 and PD-11) | the swaps-only ECO left hold, slew and one marker; the physical ECO's clock leaf clones broke hold (-262 ps) and are off since; the physical ECO without them routed clean and met setup, hold and slew; SIGNOFF FAIL on 185 clock pins up to 136.6 ps at TT and port skew 65.5 ps |

## RTL freeze

RTL freeze was declared at commit 85c5b78, on the RTL of commit dea6ec5. The RTL changed after it for failing
tests: the protocol-model fixes PM-1 to PM-9 and the port defects PD-1 to PD-7. The outline is fixed from that netlist at 54% starting utilization and 1.4:1 (147.96 x 207.36 um
die, derivation in `doc/spec.rst`, Floorplan), and `frozen_die_width` in `flow/settings.tcl` holds it. A later RTL
change needs a reason from a report, a review or a failing test.

## Build and test

The project needs the installed `signoff` command (the sign-off checks; only its SIGNOFF PASS signs the block off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset check, the testbench at 32 miss-table entries, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, cell, scan and bump-source checks, `signoff run --early` on the placed database, and the layout picture |
| `make signoff` | the whole block from a clean checkout: every stage to GDS, `signoff run signoff/dcc.toml`, the project's own checks (below) and the hand-off views; it takes hours |
| `make synth`, `make place`, `make clock-tree`, `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | the flow stages, each with its checkpoint under `build/dcc/`; the ECO stage makes its clock and data flavour swaps, fanout splits, larger drivers and hold buffers and routes them (`ECO_PHYSICAL=1`, the default), falling back to the swaps alone if that routing fails; `ECO_PHYSICAL=0` keeps the swaps alone, and `ECO_CLOCK_CLONES=1` adds the clock leaf clones, off since R26 (they ran at commit d3c61b9, `runs/r26_pd10_pd11.rst`) |
| `make handoff` | the views for chip integration under `build/dcc/handoff/`: GDS, netlist with supply pins and fill, abstract LEF, Liberty at SS, TT and FF, SPEF, SDC for both modes, the approved cell list, reports of cells by Vt, clock arrivals and port timing, and a manifest naming the commits |
| `make handoff-tables RUN=name` | the tables of `doc/integration.rst` from a hand-off folder |
| `make bench32` | every bench run of `design.json` on a copy of the testbench whose `dcc` has 32 miss-table entries (sign-off runs the design's own 16) |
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
