Lane hold ECO
=============

The routed lane of run 10 met setup but missed hold at sign-off by 3 ps. The
lane stands at 65.9% utilization against the specification's 66%, so a hold
margin in the routing step, which pads thousands of endpoints, does not fit.
The misses are mended instead by an ECO stage on the routed database, which
``make final`` runs at both levels between routing and the final step
(run 11).

Failing paths
-------------

The sign-off trial (``signoff run signoff/cabac_lane.toml --only
slack,electrical,clocks``, output in ``build/signoff/lane_trial``) failed
slack in both modes::

    fail hold/func/FF: -0.00297 ns (at least 0), u_copy[3].u_coder.g_context[3].value[7]$_DFF_P_/QN
      to u_copy[3].u_coder.g_context[2].value[7]$_DFF_P_/SI; 4 of 25345 endpoints miss, by 0.005366 ns in all
    fail hold/shift/FF: -0.00297 ns (at least 0), (the same four endpoints)
    figures: period_ns=0.952 setup_slack_ns=0.022267 hold_slack_ns=-0.00297

All four endpoints are scan links, where one flop's ``QN`` drives the next
flop's ``SI`` with no cell between them:

======================================================== ======================================================== =========
Launch                                                   Capture (``SI``)                                          Slack
======================================================== ======================================================== =========
``u_copy[3].u_coder.g_context[3].value[7]``              ``u_copy[3].u_coder.g_context[2].value[7]``               −2.97 ps
``u_copy[3].u_coder.g_context[10].value[23]``            ``u_copy[2].u_coder.g_context[10].value[23]``             −1.65 ps
``u_copy[1].u_coder.g_context[13].value[9]``             ``u_copy[2].u_coder.g_context[3].value[17]``              −0.45 ps
``u_fork.u_hold.g_slot[1].g_copy[1].value[177]``         ``u_fork.u_hold.g_slot[1].g_copy[2].value[305]``          −0.33 ps
======================================================== ======================================================== =========

Diagnosis
---------

On the worst path the two flops sit behind the clock gates of two different
contexts, and the capture flop's branch of the tree is the longer one. The
data arrives 30.6 ps after the launch clock, while the capture clock comes
32 ps later than the launch clock. With the flop's hold time of 6.4 ps and
8 ps of uncertainty, less 12.7 ps of common path pessimism, this leaves
−3.0 ps. The routing step repairs hold on global-route parasitics with no
margin, and the detailed routes then cost these paths up to 3 ps. The flow's
own extraction after routing already showed three of the four endpoints
(worst −2.37 ps).

Fix
---

``flow/eco.tcl`` reads the routed database with the slow and fast corners
and takes the parasitics from a sign-off run whose copy of the layout
(``layout/final.def``) is identical to the routed DEF. The folders that it
looks in are ``LANE_SIGNOFF_DIRS`` and ``TOP_SIGNOFF_DIRS`` in
``flow/flow.mk``. Where none matches, as on a fresh checkout, it extracts
the wires itself. It then puts an ``HB1xp67`` delay cell in front of every
pin whose hold slack at FF is under 1 ps, if that pin has at least 100 ps of
setup slack at SS. An endpoint that still misses in the next round gets the
next longer HB cell in place of its own. The 1 ps covers the wires that the
router moves near the new cells and the difference between the two
extractions, which was up to 0.6 ps on this lane.

Every other cell is locked while the new cells are legalized, the wires of
each net that meets a new cell are removed, and the nets are routed again by
an incremental global route and a detailed route. Fill is taken out before
the edits and placed again before the detailed route. The stage writes
``build/LEVEL/eco/eco.odb`` and ``eco.def``, from which ``flow/finish.tcl``
now writes the final database, netlist and GDS. When no endpoint is under the
margin, nothing is changed and the routed database is written out as it is.
You can run the stage alone with ``make lane-eco`` or ``make top-eco``.
Setup misses at SS are reported and not mended, because the routing step
owns setup repair.

On the lane the ECO read sign-off's parasitics and found seven endpoints
under 1 ps. After the first round one more endpoint
(``u_fork.u_hold.g_slot[1].g_copy[3].value[263]/D``, +0.50 ps) fell under
the margin, because the nets that were edited had lost their extracted
wires. Eight ``HB1xp67`` cells were added, and no other cell moved::

    eco: round 1, 7 hold endpoints under 1.0 ps at FF
    eco: round 2, 1 hold endpoints under 1.0 ps at FF
    eco: round 3, 0 hold endpoints under 1.0 ps at FF
    eco: 8 cells new or changed, 0 endpoints left
    eco: 16 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

At the top the ECO found no endpoint under the margin and wrote the routed
database unchanged. The top had been rebuilt from synthesis by the same
``make final``, because the lane's timing views changed.

Results
-------

Setup is at SS and hold at FF. The sign-off figures come from ``--only
slack,electrical,clocks``. The flow figures come from the flow's own
extraction at the end of the routing step (before) and of the ECO (after).

================================== ======================= =======================
Lane                               run 10                  ECO (run 11)
================================== ======================= =======================
Sign-off setup                     +22.3 ps                +22.2 ps
Sign-off hold                      −3.0 ps, 4 endpoints    +1.1 ps
Sign-off checks                    slack failed            slack, electrical and
                                                           clocks passed
Flow setup, TNS                    +10.1 ps, 0             +10.0 ps, 0
Flow hold                          −2.37 ps                +1.05 ps
Cells added                        --                      8 ``HB1xp67`` (0.47 um2)
Router violations                  0                       0
Utilization                        65.929%                 65.931%
Stage runtime                      --                      4 s
================================== ======================= =======================

================================== ======================= =======================
Top                                run 10                  rebuilt, ECO (run 11)
================================== ======================= =======================
Sign-off setup                     +24.1 ps                +5.9 ps
Sign-off hold                      +8.0 ps                 +9.0 ps
Sign-off checks                    slack, electrical and   slack, electrical and
                                   clocks passed           clocks passed
Flow setup, hold after routing     +21.8 ps, +7.5 ps       +12.1 ps, +9.25 ps
Flow setup, hold in the ECO        --                      +4.43 ps, +8.49 ps
Cells added                        --                      none
Router violations                  --                      0
Utilization                        73%                     73%
================================== ======================= =======================

The top's worst setup path after the rebuild runs from ``cand_data[345]`` to
``u_dispatch.spare_data[345]``::

    0.005921 ns (at least 0), cand_data[345] to u_dispatch.spare_data[345]$_DFF_P_/D

The top's ECO changed nothing, so the drop from +24.1 to +5.9 ps comes from
the new synthesis and layout of the top, not from the ECO.

The lane's worst hold endpoint after the ECO is
``u_fork.u_hold.g_slot[1].g_copy[2].value[81]/SI`` at +1.1 ps, which was at
+1.04 ps before and lay above the margin. Both final netlists were proved
equal to the RTL (``make eq``).

Not checked
-----------

Only the slack, electrical and clock checks of sign-off were run. The ECO
times function mode only. The shift-mode hold misses were the same four
links and were cured with them, but a miss in shift mode alone would only be
found by sign-off. At the top, the ECO's own extraction of the routed
database read setup 7.6 ps worse than the routing step's extraction of the
same database, on the same path, and sign-off came closer to the ECO's
figure. That difference was not traced. The margin of 1 ps was chosen
from this lane's two extractions, and a rebuild that has no matching
sign-off parasitics relies on it.

Run 12
------

Run 11 read sign-off's parasitics wherever sign-off had extracted the same
routed layout. That made the built layout depend on sign-off folders that a
clean checkout does not have, so the ECO now extracts the layout itself
unless you name sign-off's folders on the command line. Rebuilt so (run 12),
the lane ECO found five pins under 1 ps of hold at FF and mended them in one
round::

    eco: parasitics from the flow's own extraction
    eco: round 1, 5 hold endpoints under 1.0 ps at FF
    eco: round 2, 0 hold endpoints under 1.0 ps at FF

Sign-off's trial of slack, electrical and clocks then passed at both levels:

======== =========== =========
Level    Setup (ps)  Hold (ps)
======== =========== =========
lane     +22.2       +0.5
top      +41.6       +8.2
======== =========== =========

The lane's hold margin of 0.5 ps is thin, because the flow's extraction reads
hold up to 0.6 ps better than sign-off's on these paths.
