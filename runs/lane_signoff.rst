First whole sign-off of the lane
================================

The lane's final database of run 12 (commit a829505 and the bench of commit
f69e335) went through a whole run of the sign-off command,
``signoff run signoff/cabac_lane.toml -j 8``, in about 13 minutes. Every
check passed but ``record``, which needs a row in ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 604 s
    PASS  coverage     3 of 3 items passed, 625 s
    PASS  gatesim      20 of 20 items passed, 646 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 800 s
    SIGNOFF FAIL cabac_lane (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run was repeated with ``--record`` to write that row, and gave
SIGNOFF PASS::

    SIGNOFF PASS cabac_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ===============
Figure                           Value
================================ ===============
Setup slack, worst mode/corner   +22.2 ps
Hold slack, worst mode/corner    +0.5 ps
Clock skew at the lane           30.0 ps
Clock latency                    198 ps
Power at SS (workload)           18.7 mW
Static IR drop                   0.47% (limit 2.0%)
Utilization                      65.93%
Synthesized cells                36,887
Lines and branches covered       98.8% and 98.2%
Mutants caught                   26 of 30, 14 of 20
Router violations                0
================================ ===============

The hold margin of 0.5 ps is thin, and the SRAM paths rest on a typical-only
view with a 10% derate, so their figures are estimates. The top's whole run
and the project's own scripts for flat timing, skew across the hierarchy,
the SLVT share and the scan shift simulation have not run yet.

Whole run with the outline goal (run 17)
----------------------------------------

The lane was rebuilt from placement in run 17 with the same DEF, GDS, netlist
and timing views as runs 12 and 13 (by checksum), and the whole sign-off run
was repeated with ``--record`` after the outline goal (die at most 16,700 um2)
joined the limits::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cabac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die measures 16,691 um2 (135.864 x 122.850 um). The recorded figures
equal the committed ones, so ``runs/signoff.csv`` did not change.

Where the hold margin sits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's worst hold path, +0.47 ps at FF, is a scan link::

    hold/func/FF  0.000473 ns, u_copy[2].u_coder.g_context[1].value[11]$_DFF_P_/QN
                  to u_copy[3].u_coder.g_context[2].value[11]$_DFF_P_/SI

It runs from one flop's QN straight into the next flop's SI, with no logic
between, so its delay is clock-to-output and wire alone. The worst flat hold
path across the hierarchy (+1.05 ps, run 17) is of the same kind, in lane 1
(``u_fork.u_hold.g_slot[1].g_copy[1].value[81]`` to
``g_copy[2].value[81]``, QN to SI). The hold ECO (``flow/eco.tcl``) adds delay
cells until every endpoint is 1 ps past zero in the flow's own extraction,
and stops there, so the shortest links end just above zero. Sign-off reads
such links up to 0.6 ps worse than the flow.
