Refit to the narrower outline
=============================

The refit gives the RD cost block a strip of 8.64 um (5.14% of the base's
height) along the south edge. The base held that strip free of rows, cells
and wires from the start, so only the top is laid out again. Three ways of
doing that were tried on the frozen netlist; the third was kept.

Attempt A: a new layout of the synthesized netlist
--------------------------------------------------

Commit 6dac6d4 ran the top's whole flow again on the shorter die, from the
synthesized netlist, with the committed chain order. The routed layout met
timing in the flow (setup +8.8 ps, hold +9.2 ps), but its new placement
needed 2,233 delay cells against the base's 1,042, and flat timing across
the hierarchy failed::

    setup_wns -10.664 ps fail cand_data[174] to u_dispatch.head_data[174]$_DFF_P_/D

The path carried four delay cells (about 220 ps) in front of the
dispatcher, added for hold on the candidate inputs. A new global placement
also moves every flop, while the committed chain order was drawn from the
base's places, so scan links grew long (the tree step's worst path ran from
``scan_in[13]`` to ``u_dispatch.head_data[317]``).

Attempt B: the base's placement, new trees and routing
------------------------------------------------------

Not committed. The refit started from the base's placed and stitched
database, cut the strip off the die and moved the south pins, then built its
own clock trees, routing and ECO. The flow read setup +15.1 ps and hold
+8.6 ps, and flat timing still failed by 5.3 ps on a candidate input
(``cand_data[344]`` to ``u_dispatch.spare_data[344]``), whose path had eight
delay cells, four of them added in routing. The rebuilt tree and repair
differ from the base's enough to move the port paths by tens of
picoseconds.

A side trial chose the port budgets' reference register again once the
wires were estimated in routing and ECO, as sign-off chooses it. That moved
every level: lane setup +3.4 ps (was +10.0), top +6.0 ps (was +44.1), refit
+16.4 ps, with 1,087 delay cells added in the lane's routing. It was not
taken, since it would have given up the signed-off base for no gain.

Attempt C: an ECO on the base's routed layout
---------------------------------------------

Commit 4f53dac (``flow/refit_start.tcl``) reads the base's routed top after
its ECO, checks that nothing but the south pins' wires reaches into the
strip, cuts the strip off the die, lays the tracks again from the new edge
(the strip is a whole number of every layer's pitch, so the tracks inside
the die stay), moves each of the 123 south pins up by 8.64 um at its own x,
removes those nets' wires and routes them again. Every other cell, the clock
trees and every other wire stay as the base has them.

========================== ================== ==================
Figure                     Base (run 13)      Refit (attempt C)
========================== ================== ==================
Die                        1,173.204 × 167.94 1,173.204 × 159.30
Routed setup WNS, SS       +44.08 ps          +44.08 ps
Routed hold WNS, FF        +8.41 ps           +8.41 ps
Router violations          0                  0
Delay cells                1,065              1,065
Flat setup WNS, SS         +10.0 ps           +10.0 ps
Flat hold WNS, FF          +1.05 ps           +1.05 ps
Skew of ``clk``, SS / FF   52.8 / 43.1 ps     52.8 / 43.1 ps
========================== ================== ==================

The pin comparison passes: 386 north, 100 west and 16 east pins keep their
coordinates, and the 123 south pins keep their x, order and pitch and move
up by 8.640 um (``build/views/afyon_cabac_refit/pin_comparison.rpt``). The
refit's final netlist is proved equal to the RTL and to the base's final
netlist, the scan shift passes through all 16 chains and the four-state
check passes. The lanes are the base's, so their utilization stays at 65.9%
under the 66% limit.

Sign-off of the refit
---------------------

The refit went through a whole run of the sign-off command with the base's
configuration and limits
(``signoff run signoff/afyon_cabac.toml -D revision=refit -j 8 --record``,
about 45 minutes, on the layout of run 16 with the reproducible GDS of
commit 9066589). It ends ``SIGNOFF OPEN`` on the same two ``tool:`` items as
the base, and its ``[frozen]`` check, which starts from the base's final
layout, finds no change to the logic or the pin order::

    PASS  frozen       2 of 2 items passed, 85 s
    OPEN  equiv        5 of 6 items passed, 346 s
    OPEN  rtl          5 of 6 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  drc          3 of 3 items passed, 2301 s
        note: the deck ran on 378 of the die's 1888 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN afyon_cabac-refit (not signed off): 28 passed; open: equiv, rtl; not applicable: antenna, rebuilt, faults, record

=============================== ==================== ====================
Figure (sign-off)               Base                 Refit
=============================== ==================== ====================
``setup_slack_ns``              +0.0416              +0.0416
``hold_slack_ns``               +0.0082              +0.0082
``die_area_um2``                197,030              186,890
IR drop, VDD and VSS            0.83% and 0.72%      0.83% and 0.72%
``frozen logic``, ``pin_order`` not run              0 changes
=============================== ==================== ====================

The run wrote the refit's rows of ``runs/signoff.csv``. As in the base, DRC
reads a sample of windows, and the mutant check's survivors are the kinds
that the mutant record discusses.

Run 17 rebuilt the refit after the top's scan segment moved to the tail of
each chain. Its whole run gives SIGNOFF PASS, with the ``[frozen]`` check
and the refit's own outline goal (186,891 um2, at most 187,177), and is
recorded with the base's in ``runs/top_signoff.rst``.
