R11: synthesis that keeps the RTL's registers, and port registers on leaves of their own
========================================================================================

A ``make signoff THREADS=6`` at commit 5818079 in a fresh clone with an empty ``build/``, started while R10 was in
detailed routing. It carries two changes over R10. For its sign-off run the clone was given the pending rows of commit
fa1409b, without the rtl and port-skew rows.

Changes
-------

* **Synthesis** runs the steps of Yosys's ``synth`` without its fsm pass, and every ``opt`` with ``-keepdc``
  (commit 24e244b). The fsm pass had recoded ``u_rmap.engine_op`` into one-hot, and opt_merge had merged 148 flops
  with others that hold the same value, so the rtl check could pair neither. On the unplaced synthesized netlist
  the rtl check passed all seven items. The netlist has 60,890 cells and 16,443 flops (R10: 60,872 and 16,315).
* **Clock tree.** Port registers on a register-tree leaf more than 40 ps from the mean arrival at SS get a BUFx4
  leaf of their own, fed from the tree net whose measured arrival suits them (commit 5818079). Of R11's 1,997 port
  registers, 58 on nine leaves were moved, from 452 to 459 ps to between 402 and 454 ps against a mean of 410.8 ps
  (four groups came no nearer than 22 to 43 ps after it), and ten behind clock gates were left as they were.

Results so far
--------------

Stage times: synthesis 98 s, global placement 285 s, detailed placement 111 s, clock tree 579 s, global route
stage 870 s. Detailed routing shared the machine with R10's sign-off runs, a CI run and the trials. It was stopped
in its 46th iteration, with one violation left in a stubborn tile, 2 h 38 min after it started, so that the results
could land; R10's routing had ended after its 43rd iteration with none.

=======================================  ==============================  ==============================
figure                                   R10                             R11
=======================================  ==============================  ==============================
synthesized cells, flops                 60,872, 16,315                  60,890, 16,443
clock tree latency at SS (estimate)      197 to 522 ps                   195 to 507 ps
hold buffers at the clock tree           6,496                           6,489
first global route, SS setup / FF hold   -38.4 / -46.4 ps                -46.9 / -32.3 ps
second global route, SS setup            -10.3 ps                        -90.1 ps (TNS -0.11 ns)
second global route, SS / FF hold        +2.2 / -10.0 ps                 -2.6 / -16.8 ps
overflow, wire                           0, 904 mm                       0, 910 mm
=======================================  ==============================  ==============================

Setup repair on the first global routes had brought R11 to +0.6 ps, so the second global routing of the repaired
netlist took 90 ps back on a path that the repair had just met. R10's stage lost 10 ps the same way. A trial of the
global route stage on R11's clock tree with a 25 ps setup margin for that repair gave +0.4 ps of setup after the
second routing, but hold at -17.3 / -29.7 ps (SS / FF, FF TNS -0.24 ns), so the second routing moves hold as much
as setup, and the margin is not yet in the flow.

Not reached: the ECO, GDS, the sign-off run, the own checks and the hand-off views of this run. The rtl check of a
routed netlist from the new synthesis and the port skew of the new tree are therefore not yet measured.
