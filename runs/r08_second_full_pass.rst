R08: second full pass, uninterrupted
=====================================

``make signoff THREADS=8`` in a fresh clone at commit 8bb88d7 with an empty ``build/``, run once from start to end
with no stop or resume, in 2 h 2 min. Before it, each flow change was tried on R07's databases,
and those trials are given below with their figures. The RTL is unchanged.

Changes and trials
------------------

* **Port buffers.** The placement stage runs ``buffer_ports -inputs`` before its electrical repair, so each input
  but the clocks has a BUFx2 at its pin (954 buffers). R07 had 112 inputs that met logic directly, and no cell
  for hold repair to work behind. Placement slack did not move in the trial (+84.9 ps both ways). The chain
  reordering now joins the first flop behind the scan input's buffer.
* **Scan chain order.** A step to a leaf clocked later than the current one costs 1 um of path for each ps, and each
  chain starts within 10 ps of its clock's mean arrival, because the first flop is a port register (R07's port
  skew miss was a chain's first flop). In the trial on R07's placement, links to a later clock (by more than 5 ps)
  fell from about 500 a chain to 20 to 50, hold TNS before repair at SS and FF together from -125 ns to -71 ns, and
  hold buffers from 6,523 to 5,383. ``repair_design`` now runs after the reordering, for the long links that R07
  left at up to 589 ps of slew.
* **Clock routing layers.** Clock nets are routed on M2 to M7 instead of M4 to M7. On R07's clock-tree database,
  global routing took 3.8 min instead of 13, with FF hold -77.2 ps against -89.1 ps.
* **Power grid.** M8 and M9 straps at a 10 um pitch instead of 20 um, and M5 straps at 1.08 um over the five SRAMs
  narrower than 10 um. The flow's own drop analysis (OpenROAD's ``analyze_power_grid`` with its own bump model at
  a 40 um pitch, default switching activity, SRAMs at 3 mW) on R07's placement gave:

  ========================================  ========  ========
  grid                                      VDD       VSS
  ========================================  ========  ========
  R07                                       2.69%     2.53%
  M8 at 10 um                               2.06%     1.96%
  M8 at 10 um, M5 over the narrow SRAMs     1.01%     0.98%
  ========================================  ========  ========

  In that trial M9 came out at a 20 um pitch, most likely because the old grid's M9 pins were still in place.
  These are estimates and are not sign-off's figures.
* **ECO stage.** The ECO now changes only threshold-voltage flavours, which the kit draws alike but for the
  implant, so the router is not run. In this run it repaired setup with ``repair_timing -sequence vt_swap`` (every
  other move skipped), then slowed the cells of failing hold paths from LVT to RVT where the cell had at least
  100 ps of setup slack at SS, then repaired setup again, and stopped with an error if any cell changed other than
  in flavour. On R07's routed database it took setup from -48.1 to +0.1 ps and hold from -85.5 to -64.3 ps at SS
  (TNS -2.73 to -1.06 ns) and from -78.6 to -70.1 ps at FF (TNS -6.59 to -4.52 ns), with 1,060 cells slowed. Two
  faults were found in trials: a path's pins run on through the clock tree, and slowing clock buffers made hold
  worse (SS -100.8 ps), and a 60 ps setup room let setup fall to -37.8 ps. The GDS is now finished from the ECO's
  database.
* **Synthesis.** Register arrays are mapped to flops before synthesis, so that the flops of ``b_frame[1]`` are
  named after it. The memory passes had widened the two-entry arrays into one word named after the first element,
  which left 20 bits of each without a partner in sign-off's rtl check. Cells after synthesis: 60,882 (61,123 in
  R07).

Results
-------

Stage times at 8 threads: synthesis 122 s, global placement 473 s, detailed placement 136 s, clock tree 529 s,
global route 245 s, detailed route 3,390 s, ECO 105 s, finish and stream 195 s, sign-off run about 25 min.

=========================================  ====================================  ==================================
figure                                     R07                                   R08
=========================================  ====================================  ==================================
cells after synthesis                      61,123                                60,872
clock-tree stage (placement parasitics)    setup +3.1, hold -2.1 / -4.8 ps       setup +2.0, hold +11.2 / +1.2 ps
hold buffers at the clock-tree stage       6,523                                 6,496
global route                               0 overflow, 959 mm, 13 min            0 overflow, 907 mm, 4 min
global route, SS setup / hold, FF hold     n/r                                   -36.3 / -107.5 / -99.5 ps
detailed route                             0 markers, 762 mm, 66 min             0 markers, 757 mm, 943,465 vias,
                                                                                 57 min
extracted before the ECO                   setup -48.1, hold -85.5 / -79.0 ps    setup -43.5, hold -113.3 / -102.4
ECO                                        off the GDS path                      setup +1.6, hold -89.3 / -94.3 ps,
                                                                                 761 cells to RVT, 64 to SLVT
sign-off setup (SS)                        -48.1 ps, 28 endpoints                -6.8 ps, 1 endpoint
sign-off hold SS / TT / FF                 -85.5 / -79.7 / -78.6 ps              -89.3 / -93.3 / -94.8 ps
hold endpoints missing at FF               703, 6.59 ns in all                   166, 2.27 ns in all
slew over 320 ps at SS                     233 pins, worst 589 ps                215 pins, worst 515 ps
port buffers                               112 inputs without                    7 scan outputs without
port skew at SS (62.5 ps allowed)          66.6 ps, 1 register                   93.0 ps, 40 registers
clock pins over 60 ps slew at TT           7, worst 107.7 ps                     16, worst 103.6 ps
IR drop VDD / VSS (estimate)               3.14% / 2.98%                         0.93% / 1.08%
power on ``+test=workload`` (estimate)     74.1 mW                               74.3 mW
=========================================  ====================================  ==================================

The project's own checks on the final design: 0 off-list instances and an SLVT share of 0.08% (295 of 383,307
instances with fill, no SLVT flop or clock gate), every floorplan item passed, the scan shift simulation passed
on all eight chains (170 s), and the four-state reset check passed with 0 unknown control bits in 300 cycles, its
bad input failing as it must. ``scan-sim-bad`` did not give its expected message for chain 7: the bad input swapped
the last two flops of chain 7 by position, to end the chain on the fabric reset synchronizer's first stage, and
with the new placement that flop is no longer second to last. The bad input now names the flop (commit 1277767),
and the simulation reports ``ends on u_fab_reset_sync.stage1$_DFF_P_, a synchronizer's first stage`` on it. Of
the hand-off views, the GDS, LEF, netlist and SPEF were built; the SDC and the three Liberty models stopped on
the views script's own check, because the SPEF left the 142 open nets unannotated.

Slack from the hold rows down is sign-off's (``signoff run signoff/dcc.toml``), the rest the flow's own reports. The
SRAMs have typical views only, so paths through them, power and IR drop are estimates.

The verdict was **SIGNOFF FAIL**, with 20 checks passed; routing, lvs and parasitics failed, ir failed only on its
pending row, and rtl, slack, clocks, electrical and record were open (every failure on a pending row)::

    SIGNOFF FAIL dcc (not signed off): 20 passed; failed: routing, ir, lvs, parasitics; open: rtl, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Diagnosis
---------

* **Opens from the ECO.** routing, lvs and parasitics failed on the same 142 nets, for example::

    fail opens: 142 of 71729 nets open: _016474_ (_067426_/B on M1 at 67.365 108.135 um does not reach _057405_/A)

  Each of them lost its wire in the ECO: every net of the 64 cells that the resizer moved from LVT to SLVT was
  unrouted, while the 3,213 nets of the cells moved to RVT by ``replace_cell`` kept their wires. The kit's LVT,
  RVT and SLVT layouts differ only in the implant, so the swap itself does not void the wires: the resizer's moves
  do, with incremental global routing open. The ECO now swaps by ``replace_cell`` alone and checks that no net
  lost its wires. On this run's routed database that version took setup from -43.5 to +7.2 ps and hold from
  -113.3 / -102.4 to -89.3 / -94.3 ps with no net unrouted, and the check stopped the old version on the 142 nets.
* **IR drop** passes at 0.93% and 1.08%: the denser M8 and M9 straps and the M5 grid over the narrow SRAMs did
  what the trial showed. Its pending row now fails as stale and is removed.
* **Hold** is better in count (166 endpoints at FF against 703) but not in depth. The worst paths are scan links
  into three reverse-map slots whose clock root nets detour round the crowded west edge in global routing: the
  root net of slot 27 was routed over 275 um for a 45 um span, and its leaf buffer's stage took 114.5 ps at FF
  where the clock-tree stage had estimated about 20. Of 4,098 clock nets, 33 had guides over three times their
  span. Buffers on the routed database cannot be added without routing again, and flavour swaps reach only about
  10 ps. A trial on this run's global-route database repaired hold and setup against the global routes, then
  routed again: hold -107.5 / -99.5 to -58.1 / -63.5 ps and setup -36.3 to -29.8 ps. That is now the global route
  stage (R09).
* **Port skew** grew from 1 to 40 port registers over 62.5 ps, worst ``mem_cmd_page[18]`` 93 ps after the mean at
  SS. The memory command registers were already the latest sinks at the clock-tree stage (522 ps against a mean
  of about 404 ps), so the tree builder did not balance them; the port registers need a tree target of their own.
* **Port buffers**: the inputs are buffered, but the seven scan outputs leave the last flop of their chain with no
  buffer. The chain's last flop is kept in the reordering, so a buffer on each scan output net is the fix.
* **Slew**: 215 pins at SS, on nets whose routed length exceeds the placement estimate. The repair after the chain
  reordering took the scan links out of the list.
* **rtl** improved only a little: 147 RTL registers without a partner (194 in R07) and 2 netlist registers
  (58), with 5,265 register next states unmatched (5,473). The array naming fix paired the ``b_frame`` and
  ``c_index`` flops. Most of those left are the low nine VPN bits that synthesis merges with the PTE address bits
  that equal them (``alloc_vpn[8:0]``, ``u_order.g_entry[*].vpn_q[8:0]``).

Not checked in this run: the ECO's hold repair beyond flavour swaps (no buffers on the routed database), and a
second full run with the fixed ECO (R09 reruns from this run's clock-tree checkpoint).
