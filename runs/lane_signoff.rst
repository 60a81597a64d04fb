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
