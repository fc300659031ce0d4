R10: a clean make signoff with the upper layers kept for routing
=================================================================

An uninterrupted ``make signoff THREADS=8`` at commit 5ab3505 in a fresh clone with an empty ``build/``, which took
3 h 27 min. It is the first clean run with the scan output buffers (commit 068697a) and with the global
route adjustment of 0.1 on M5 to M7 (commit f4728cb), both tried only in part in R09. Run R11 and the trials below
ran beside it during detailed routing, which therefore shared the machine.

Results
-------

Stage times: synthesis 93 s, global placement 348 s, detailed placement 119 s, clock tree 466 s, global route stage
824 s, detailed route 7,515 s (to the 43rd iteration), ECO 101 s, finish and stream 234 s, sign-off run 28 min.

==========================================  ==================================  ==================================
figure                                      R09                                 R10
==========================================  ==================================  ==================================
global route, SS setup / SS / FF hold       -25.5 / -72.0 / -86.1 ps            -10.3 / +2.2 / -10.0 ps
hold TNS at global route, FF                -3.13 ns                            -0.05 ns
global route overflow, wire                 0, 941 mm                           0, 904 mm
detailed route                              0 markers, 783 mm                   0 markers, 756 mm, 958,321 vias
extracted before the ECO                    setup -39.1, hold -67.3 / -80.0 ps  setup -5.9, hold +0.6 / -11.3 ps
ECO swaps (setup, hold)                     29, 834                             28, 89
after the ECO (flow's timing)               setup +0.4, hold -42.7 / -72.0 ps   setup +11.4, hold +0.6 / -11.3 ps
sign-off setup (SS)                         -27.4 ps, 2 endpoints               -13.6 ps, 1 endpoint
sign-off hold SS / TT / FF                  -42.7 / -62.7 / -71.2 ps            +11.5 / +5.2 / -1.2 ps
hold endpoints missing at FF                67, 0.67 ns in all                  11, 4.5 ps in all
slew over 320 ps at SS                      337 pins, worst 544 ps              148 pins, worst 379 ps
port buffers                                7 scan outputs without              pass
port skew at SS (62.5 ps allowed)           40 registers, worst 113.5 ps        40 registers, worst 89.4 ps
clock pins over 60 ps slew at TT            60, worst 133.9 ps                  none, worst 47.3 ps
clock skew (sign-off)                       204.7 ps                            141.1 ps
IR drop VDD / VSS (estimate)                0.94% / 1.08%                       0.96% / 1.08%
power (estimate)                            74.5 mW                             74.5 mW
placed cells, cell area                     71,875, 12,055 um2                  71,873, 12,055 um2
==========================================  ==================================  ==================================

The verdict of the run that ``make signoff`` started was **SIGNOFF FAIL**, and only because a pending row had gone
stale: clock-pin slew, open in R09, now passes::

    FAIL  clocks       13 of 17 items passed, 1638 s
            fail pending/slew/*: nothing fails under the pending row dcc:clocks:slew/*: remove the row
    SIGNOFF FAIL dcc (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical, record; not
    applicable: frozen, antenna, rebuilt, levels, faults

Every other miss was on a pending row. The rows were then rewritten with R10's figures and the stale one dropped
(commit 3b2daa9), and ``signoff run signoff/dcc.toml`` ran again, whole, on the same build with that pending
file (``--out build/signoff/dcc_pending``, 29 min). It ended **SIGNOFF OPEN**, with every miss on a row::

    OPEN  slack        33 of 36 items passed
    OPEN  clocks       13 of 16 items passed
    OPEN  rtl          4 of 6 items passed
    SIGNOFF OPEN dcc (not signed off): 24 passed; open: rtl, slack, clocks, electrical, record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The project's own checks on the final design passed: 0 off-list instances, an SLVT share of 0.08% (294 of 380,645
instances with fill, no SLVT flop or clock gate), every floorplan item (placed utilization 63.4%), the scan shift
simulation on all eight chains, the four-state reset check, and the bad inputs of each failed as they must. The
hand-off views were built by ``make handoff``.

Diagnosis
---------

* **Hold.** Keeping more of M5 to M7 for routing removed the clock detours round the west edge, as the R09 trials
  predicted. Hold at FF went from -71.2 ps on 67 endpoints to -1.2 ps on 11, all scan links into reverse-map slots,
  and SS and TT hold are met. The ECO's LVT-to-RVT swaps gain too little on a scan link, whose only cells are
  the two flops.
* **Setup** misses by 13.6 ps on one path, ``miss_req_valid[0]`` to its port's clock-gate enable, which the flow's
  own timing had met by 11.4 ps. The port buffer, a BUFx2, drives 30.7 fF at a slew of 252 ps, and an INVx1
  drives the enable at 228 ps, so the clock gate's setup is 92 ps::

      1.0668 ^ miss_req_valid[0] (in)
      1.1718 ^ input4521/Y (BUFx2_ASAP7_75t_R)     30.7 fF, slew 252 ps
      1.2560 v _081560_/Y (NAND2x1_ASAP7_75t_L)
      1.3754 ^ _081561_/Y (INVx1_ASAP7_75t_L)      17.8 fF, slew 228 ps
      1.3878 ^ u_miss.g_port[0].u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     -0.0136   slack (VIOLATED)

  The global route stage repairs setup with no margin, and the second global routing and the extraction then take
  about 25 ps back. A setup margin at that repair and larger cells on such paths are the next fix.
* **Slew** fell from 337 to 148 pins with the shorter routes, but no electrical repair runs after global routing.
* **Port skew** improved to 89.4 ps but the same 40 registers, the memory command registers, are over. The clock
  tree stage now gives late port registers a leaf buffer of their own (commit 5818079, in R11). On R10's placement
  it moved 48 registers in 11 groups from about 485 ps to 415 ps at SS against a mean of 404 ps, and the latest
  sink fell from 522 to 502 ps.
* **rtl** still fails on 5,265 register next states, 280 macro inputs and 147 unpaired RTL registers. Two causes
  were found in synthesis: Yosys's fsm pass recoded ``u_rmap.engine_op`` (2 bits, no reset) into one-hot, and
  opt_merge merged 148 flops with others that hold the same value (low VPN bits and their PTE-address copies,
  ``shoot_first``, ``read_valid_q``, ``root_delay[0]``). Synthesis now runs without the fsm pass and with
  ``opt -keepdc`` (commit 24e244b). On the unplaced synthesized netlist the rtl check then passed all seven items
  (16,412 of 16,444 next states proved, 32 XOR-heavy points of the SEC-DED logic on 64 random runs), for 128 more
  flops and 0.17% more cell area. It has not yet been run on a routed netlist of that synthesis (R11).

Trial: hold buffers in the ECO
------------------------------

A version of the ECO that adds hold buffers and routes their nets again was tried on R09's routed database and
is not in the flow.

* The resizer's own hold repair against the extracted wires added 390 buffers without moving the worst endpoint
  (-51.6 ps), because a net that it splits loses its extracted wires and reads faster than before.
* Buffers placed one a round ahead of each missing pin (RVT BUFx2, 60 ps of setup kept) brought the flow's hold
  from -42.7 / -72.0 ps (SS / FF) to +12.1 / +5.0 ps with 826 buffers in seven rounds.
* Global routing in incremental mode ran for over 25 minutes without ending. A plain ``global_route`` routes only
  the nets without wires (135 nets in 12 s).
* Detailed routing stopped with DRT-1231 on pins of nets that were not touched, even with no cell added (a test
  that removed the wires of every 500th net), and ``pin_access`` beforehand did not prevent it. With untouched
  cells locked in legalization, 5,905 nets were to be routed again; the second attempt ran for over 40 minutes in
  the router's first iteration and was stopped.

Not checked: hold buffers in a routed and extracted database, the flow's synthesis and clock-tree changes in a
routed run (R11 carries them), and the ECO against the TT corner, which the flow does not load.
