T7: chain ends, scan_en split and far scan links on R20's RTL
=============================================================

T7 ran the flow of commit 4bb18f3 by hand on the RTL of release 1.0 (commit a99bd01), from synthesis to the end of
the global-route stage at six threads, to try three changes before the release run of the repaired RTL reached
them. All figures are the flow's own, on placement or global-route parasitics with the SRAMs on their typical-only
views, so they are estimates.

Chain ends
----------

In R20 the worst port register at SS was the last flop of scan chain 0, kept from placement, 67.5 ps from the
mean arrival. The clock-tree stage now chooses each chain's last flop as it chooses the first. In T7 every last
flop was within 7 ps of the mean at the end of that stage (``reports/cts_scan_chains.txt``):

::

  chain 0 first u_miss.s1_port\[0\]$_SDFF_PN0_ at 455.2 ps, last u_miss.g_port\[0\].rsp_named_q$_SDFF_PN0_ at 448.3 ps, mean 446.1 ps
  chain 6 first mem_cmd_page\[21\]$_SDFFCE_PP0P_ at 449.3 ps, last mem_cmd_page\[31\]$_SDFFCE_PP0P_ at 449.0 ps, mean 446.1 ps

Placement's chains, with ``takes_crossing`` moved to ``flow/crossing.tcl``, were the same as R20's, and the
clock-tree stage ended at SS setup +3.1 ps, SS hold -0.3 ps and FF hold -0.9 ps (R20: +3.1, -0.3, -1.0).

Global route
------------

The scan_en split and the buffers on far scan links first ran after the third repair round:

=================================================  =================
figure                                             T7
=================================================  =================
after round 3: SS setup, SS hold, FF hold          +16.0, +11.8, +9.5 ps
scan_en nets split, buffers                        169, 362
far scan links buffered (three rounds)             47, 38, 8
end of stage: SS setup, SS hold, FF hold           +16.0, +4.1, -1.2 ps
end of stage: slew pins over the limit             9
=================================================  =================

Each of the four legalizations after those edits moved cells whose nets were routed again (6,960 in the first),
and nothing repaired what that changed: 9 functional pins over the slew limit (worst 362.5 ps) and -1.2 ps of
hold at FF on a reverse-map scan link. So commit 1d96bbe moves both edits between the first and second repair
rounds, which repair after them, and keeps two scan-link rounds. T7 did not run that order; the release run R21 was
the first to.
