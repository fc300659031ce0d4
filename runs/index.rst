Runs
====

One row for each run that decided something. Slack is in ps at SS (0.63 V, 100 C) with 5% derates and the
specification's uncertainty. Hold is at FF. Area is the standard-cell area (macros excluded) in um2.

=====  ==========  ===================  ========  =====  =====  ========  =====  ======  ==================================
run    commit      stage reached        WNS       TNS    hold   overflow  DRC    area    decided
=====  ==========  ===================  ========  =====  =====  ========  =====  ======  ==================================
R01    96444b5     synthesis            n/a       n/a    n/a    n/a       n/a    9,024   ``MISS_ENTRIES`` 16 (59,358 cells)
R02    dea6ec5     detailed placement   +84.9     0      n/r    n/r       n/r    10,926  floorplan, scan and placement flow
R03    7c58edb     RTL bench            n/a       n/a    n/a    n/a       n/a    n/a     evictor split, notice rule, mutants
R04    dea6ec5     clock tree           +14.2     0      -65.3  n/r       n/r    n/r     SRAM clock skew drives hold; GR stopped
R05    2d1ebcb     clock tree           +4.3      0      -13.4  n/r       n/r    n/r     SRAMs clocked early; SI hold next
R06    f36785c     global route trial   +17.8     0      -2.2   0         n/r    n/r     no clock NDR; chains by clock leaf
R07    21f2413     GDS, sign-off run    -48.1     -285   -79.0  0         0      n/r     first full pass; ECO off the GDS path
R08    8bb88d7     GDS, sign-off run    -6.8      -7     -94.8  0         0      11,920  uninterrupted pass; IR met; ECO opens
R09    f08e2c2     GDS, sign-off run    -27.4     -37    -71.2  0         0      12,055  GR repair, ECO fixed; SIGNOFF OPEN
R10    5ab3505     GDS, sign-off run    -13.6     -14    -1.2   0         0      12,055  M5-M7 kept for clocks; clean pass
R11    5818079     detailed route       -90.1     -106   -16.8  0         n/r    n/r     second GR lost 90 ps of setup
R12    868992a     clock tree           +2.2      0      -0.9   n/r       n/r    n/r     protocol fixes: 62,977 cells
R13    45e35e0     detailed route       -5.7      -45    -36.7  0         n/r    n/r     GR reroute undid repair; DR stalled
R14    c88c068     global route         +10.3     0      +3.9   0         n/r    n/r     two GR repair rounds; routing running
R15    92d1ebd     detailed route       -49.8     -50    -5.8   0         n/r    n/r     gates crowd; DR 369 at iteration 10
R16    ac1553e     detailed route       -191.1    -681   -24.9  0         n/r    n/r     pin hold buffers; DR 3,244 at it. 10
R17    235a92e     detailed route       +10.4     0      -19.6  0         n/r    n/r     inputs ahead of mean; DR 3,988 at it. 5
R18    a5580ba     detailed route       +10.4     0      -2.4   0         n/r    n/r     SDC on routes; DR 566 at it. 14
R19    f9ff788     detailed route       +11.0     0      -3.6   0         n/r    n/r     DR 100 at it. 20, one thread; stopped
T6     0d9e8f2     detailed route       -15.3     -20    -12.3  0         0      n/r     tree in a stage; DR clean at it. 14
R20    a805cf6     GDS, sign-off run    +24.0     0      -5.2   0         0      12,161  release 1.0; SIGNOFF OPEN
T7     4bb18f3     global route trial   +16.0     0      -1.2   0         n/r    n/r     chain ends; scan edits after round 3
R21    1d96bbe     GDS, sign-off run    +28.1     0      -22.5  0         19     12,904  repaired RTL; SIGNOFF FAIL
T8     0e1892d     global route trial   +11.2     0      -30.2  0         n/r    n/r     feed slew fixed; slot 102 late
T9     31cb7ff     global route trial   +11.2     0      -53.8  0         n/r    n/r     18 scan_en buffers; slot 49 late
R22    785e20d     GDS, sign-off run    +6.5      0      -9.0   0         1      12,489  clock cells kept; SIGNOFF FAIL
R23    e3f0053     GDS, sign-off run    +6.4      0      -0.8   0         0      12,497  physical ECO, clock swaps
R24    43fe4b1     GDS, sign-off run    +6.4      0      +1.9   0         0      12,497  last swaps; SIGNOFF FAIL
R25    19a579f     GDS, sign-off run    +6.1      0      -1.5   0         0      12,520  PD-8/PD-9; swaps-only ECO; FAIL
R26    23efea1     GDS, sign-off run    +4.1      0      +2.6   0         0      12,665  PD-10/11; physical ECO, no clones
=====  ==========  ===================  ========  =====  =====  ========  =====  ======  ==================================

n/a: not applicable at that stage. n/r: not run yet (no clock tree or routing). R02's slack uses ideal clocks and
placement parasitics.

Records: ``r01_first_synthesis.rst``, ``r02_placement.rst``, ``r03_bench_and_throughput.rst``, ``r04_clock_tree_first.rst``, ``r05_clock_tree_second.rst``, ``r06_clock_tree_third.rst``, ``r07_first_full_pass.rst``, ``r08_second_full_pass.rst``,
``r09_global_route_repair.rst``, ``r10_clean_full_pass.rst``, ``r11_rtl_match_and_port_clocks.rst``, ``r12_protocol_fixes.rst``, ``r13_routed_eco_flow.rst``, ``r14_release_run.rst``, ``r15_room_for_the_tree.rst``, ``r16_port_gates_and_pin_hold.rst``, ``r17_input_registers_ahead.rst``, ``r18_port_budget_reference.rst``, ``r19_release_run.rst`` (with trial T6, run by hand from R19's placement), ``r20_release.rst`` (release 1.0, with trials E1 and E2 on T6's routed database). The placement picture
is ``place.png`` and the routed one ``layout.png``. R07's to R10's DRC column is the router's marker count. R09 restarts from R08's clock
tree, with routing at a00ce59 and the later stages at f08e2c2. From R08 on, slack and hold are
sign-off's, and area is sign-off's standard-cell area. R11 and R13 were stopped in detailed routing, and their slack and hold
are those of the last global route, as are R14's (its routing did not end), R15's (trial V6, from R14's
global placement), R16's, R17's, R18's and R19's (their routing had not ended when they were recorded). T6's are after routing
and extraction, ahead of its ECO stage, and its DRC column is the router's marker count. T7's are the flow's own at the end
of its global-route stage (R20's RTL). R21's are sign-off's,
with the router's marker count, and T8's and T9's those of the end of their global-route stages. R22's are sign-off's after the swaps-only ECO,
with the router's marker count (``r22_clock_cells_in_place.rst``), and R23's and R24's are sign-off's
(``r23_physical_eco.rst``). R25's are sign-off's after its swaps-only ECO and finish at 6e285d6 (``r25_pd8_pd9.rst``).
R26's are sign-off's after its physical ECO without clock leaf clones and finish at 23efea1, from routing at ce70546
(``r26_pd10_pd11.rst``).
