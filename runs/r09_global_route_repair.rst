R09: hold repair on global routes, and the ECO by replace_cell
==============================================================

A partial run that restarts from R08's clock-tree checkpoint. R08's ``build/`` stages up to the clock tree were
copied into a fresh clone, and ``make signoff THREADS=6`` redid global routing and every later stage, because only
their scripts had changed; make's content stamps confirmed that nothing earlier was out of date. Global and
detailed routing ran at commit a00ce59. The fixed ECO (commit 5392a63) and R08's pending rows (commit f08e2c2) were
pulled into the clone while detailed routing ran, before make reached the ECO stage, so the ECO, finish, sign-off,
own checks and hand-off ran on f08e2c2. The scan output buffers (commit 068697a) are not in this run, because they
belong to the clock-tree stage.

Changes
-------

* **Global route stage.** Global routing, then hold repair (5 ps margin, buffers capped at 3% of the instances) and
  setup repair against the global routes, detailed placement, and global routing again from the start. In R07 such
  a repair spun on the unbuffered input ports; with port buffers it converged in 17 min for the whole stage.
  Incremental global routing of the repair stopped with GRT-0183 (heap underflow in 3D maze routing) in a trial, so
  the netlist is routed again in full.
* **ECO stage.** Setup rounds (RVT to LVT, LVT to SLVT, where the cell keeps 20 ps of hold), hold rounds (LVT to
  RVT, where the cell keeps 100 ps of setup at SS), and setup rounds again, all by ``replace_cell``, then a check
  that every cell kept its place and stem and every net with two or more pins kept its wires. The old version's
  resizer swaps failed that check on R08's routed database (142 nets), as the sign-off run had found.

Results
-------

Stage times at 6 threads, with R08's sign-off and other work on the machine: global route stage 1,022 s, detailed
route 4,128 s, ECO 100 s, finish and stream 222 s, sign-off run about 25 min.

==========================================  ==================================  ==================================
figure                                      R08                                 R09
==========================================  ==================================  ==================================
global route, SS setup / SS hold / FF hold  -36.3 / -107.5 / -99.5 ps            -25.5 / -72.0 / -86.1 ps (second route)
hold TNS at global route, SS / FF           -1.76 / -6.27 ns                    -0.39 / -3.13 ns
hold buffers (tree and global route)        6,496                               8,336
global route wire                           907 mm                              941 mm
detailed route                              0 markers, 757 mm                   0 markers, 783 mm, 978,962 vias
extracted before the ECO                    setup -43.5, hold -113.3 / -102.4   setup -39.1, hold -67.3 / -80.0 ps
ECO                                         64 cells to SLVT by the resizer,    29 setup and 834 hold swaps,
                                            142 nets left unrouted              every wire kept
after the ECO (flow's timing)               setup +1.6, hold -89.3 / -94.3 ps   setup +0.4, hold -42.7 / -72.0 ps
sign-off setup (SS)                         -6.8 ps, 1 endpoint                 -27.4 ps, 2 endpoints
sign-off hold SS / TT / FF                  -89.3 / -93.3 / -94.8 ps            -42.7 / -62.7 / -71.2 ps
hold endpoints missing at FF                166, 2.27 ns in all                 67, 0.67 ns in all
slew over 320 ps at SS                      215 pins, worst 515 ps              337 pins, worst 544 ps
port skew at SS (62.5 ps allowed)           40 registers, worst 93.0 ps         40 registers, worst 113.5 ps
clock pins over 60 ps slew at TT            16, worst 103.6 ps                  60, worst 133.9 ps
routing, lvs, parasitics                    fail (142 open nets)                pass
IR drop VDD / VSS (estimate)                0.93% / 1.08%                       0.94% / 1.08%
power (estimate)                            74.3 mW                             74.5 mW
placed cells, cell area                     70,034, 11,920 um2                  71,875, 12,055 um2
==========================================  ==================================  ==================================

The verdict was **SIGNOFF OPEN**, every miss on a pending row::

    SIGNOFF OPEN dcc (not signed off): 24 passed; open: rtl, slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The project's own checks on the final design all passed: 0 off-list instances, an SLVT share of 0.08% (310 of
380,634 instances with fill, no SLVT flop or clock gate), every floorplan item, the scan shift simulation on all
eight chains (175 s), the four-state reset check (0 unknown control bits in 300 cycles), and each check's bad
inputs, ``scan-sim-bad`` now included (its fixed bad input, commit 1277767, was pulled before that step ran). The
hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF) were built by ``make handoff``.

After the run, a ``make picture`` in the same clone, at commit 068697a, rebuilt ``cts.odb`` and
``scan_chains_cts.txt`` there from the newer clock-tree script before it was stopped. No figure above comes from
those files, and the picture (``layout.png``) was drawn from R09's ``final.odb`` directly.

Diagnosis
---------

* **Hold.** Repair against the global routes cut hold TNS at FF from -6.27 to -3.13 ns at global route, and after
  routing and the ECO sign-off's FF hold went from -94.8 ps on 166 endpoints to -71.2 ps on 67. The second global
  route does not follow the first: the trial on the same database gave -58.1 / -63.5 ps, the run -72.0 / -86.1 ps,
  because the repaired netlist is routed afresh and other clock nets detour. The detours themselves are the cause
  still to be removed (33 clock nets with guides over three times their span in R08). Two trials of global routing
  alone on R08's clock tree, after this run, point at the upper layers:

  =================================  ========  =============  ============  ==========  =========
  layer adjustment                   detoured  slot 27 root   SS hold       FF hold     SS setup
  =================================  ========  =============  ============  ==========  =========
  0.25 on M2 to M7 (R08, R09)        33        275 um         -107.5 ps     -99.5 ps    -36.3 ps
  0.1 on M5 to M7                    5         59 um          -9.5 ps       -50.5 ps    -38.2 ps
  0.4 on M2 and M3                   59        193 um         -83.1 ps      -93.6 ps    -79.4 ps
  =================================  ========  =============  ============  ==========  =========

  With 0.1 on M5 to M7 there was no overflow, M6 and M7 were 11% used, and the wire came to 883 mm against 907 mm.
  The global route stage now uses it (commit f4728cb). The whole stage was then run at that commit on the clock
  tree of the current flow (with the scan output buffers), which a stray ``make`` had rebuilt in R09's folder:

  ===============================  ====================  ====================
  global route stage               R09                   trial, f4728cb
  ===============================  ====================  ====================
  first route, SS / FF hold        -107.5 / -99.5 ps     -6.0 / -46.4 ps
  second route, SS setup           -25.5 ps              -10.3 ps
  second route, SS hold            -72.0 ps              +2.2 ps
  second route, FF hold (TNS)      -86.1 ps (-3.13 ns)   -10.0 ps (-0.05 ns)
  overflow, wire                   0, 941 mm             0, 904 mm
  ===============================  ====================  ====================

  Detailed routing has not yet been run with it.
* **Setup** misses by 27.4 ps at two miss-port inputs that reach their port's clock-gate enable. The flow's own
  timing after the ECO had +0.4 ps. The clock gate's check is taken at the gate's clock pin, about 190 ps ahead
  of the flops' leaves, with 74 ps of setup, and the path carries a hold buffer from the global-route repair
  (33 ps) and the port buffer, a BUFx2 that drives 35 fF (92 ps)::

      1.0687 v input external delay
      1.1078 v hold12545/Y (BUFx2_ASAP7_75t_R)
      1.2002 v input4522/Y (BUFx2_ASAP7_75t_R)
      1.4200 v u_miss.g_port[1].u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     -0.0274   slack (VIOLATED)

  A larger port buffer on the valid inputs, and hold repair that leaves clock-gate enables alone, are the next
  fixes.
* **Slew** grew from 215 to 337 pins. The extra global-route buffers and the longer second routing add nets whose
  routed length the clock-tree stage's repair never saw; no electrical repair runs after global routing yet.
* **Clock-pin slew** grew from 16 to 60 pins, all in reverse-map slot subtrees, the same nets whose detours drive hold.
* **Port skew** is unchanged in kind: the memory command registers are the latest sinks of the tree.

Not checked: the scan output buffers (commit 068697a) and the upper-layer adjustment in a routed run, and a clean
``make signoff`` with these fixes, which is the next run.
