Release run (run 18)
====================

Release 1.0 is commit 484f3ca. A clean checkout of it, with an empty build
folder, ran ``make signoff`` and then the sign-off command with
``--release`` on each level and revision. It started at 17:38 UTC and ended
after 7,146 s (1 h 59 min): 4,188 s for ``make signoff`` (``THREADS=8``,
the lane's sign-off on 14 cores, the base's and the refit's side by side on
7 each) and 2,958 s for the three ``--release`` runs side by side (lane on 3
cores, base and refit on 6 each). No other run shared the machine.

Rebuild
-------

``make final views`` rebuilt both levels from synthesis to GDS, the refit
and the views in about 11 minutes. The final DEFs of the lane, the base and
the refit are byte for byte those of run 17 in the working build folder
(``cb113b85``, ``c689f0ad`` and ``6e57b77e`` by MD5), so the whole runs and
DRC samples recorded on run 17 stand for this layout. The 18 hand-off
constraints files passed their check, and the pin comparison passed::

    PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch and move 8.640 um with the edge

Sign-off in ``make signoff``
----------------------------

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs compare their figures with ``runs/signoff.csv``, and the record
check passed in each (18 figures for the lane, 19 for each revision).

Own checks in ``make signoff``
------------------------------

=========================== ====================================================
Check                       Result
=========================== ====================================================
``make check-final``        pass: channels 8.04 um, lane utilization 65.9%,
                            refit strip 8.64 um (5.14%) with no rows, SLVT
                            6.9% lane, 10.7% top, 7.0% all levels
``make flat-timing``        pass at SS and FF in both modes, both revisions:
                            setup +10.0 ps (SS), hold +1.05 ps (FF), skew of
                            ``clk`` 54.1 ps (SS) and 45.8 ps (FF)
``make scan-shift``         pass: 16 of 16 chains in each revision (6,324,
                            6,315 and 6,316 long)
``make fourstate``          pass: no control output unknown in 150 cycles
``make fourstate-final``    pass on the lane, the base and the refit
``make eq``                 pass: lane, base and refit against the RTL, and the
                            refit against the base's netlist
``make check-route``        pass on the lane, the base and the refit
=========================== ====================================================

The run ended with ``make signoff: every step passed``.

Release bars
------------

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` has ``release`` true and no check left unrun. Lines of
these runs::

    PASS  record       19 of 19 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2953 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2264 s

The lane's DRC read 37 of its 182 windows and the refit's 378 of 1,888.

Not run or not judged
---------------------

* The CI script (``.ci/run``) was not run in the release checkout. Its
  bench and ``COPIES`` runs and the early sign-off runs are not part of
  ``make signoff``. It ran afterwards on a clean checkout of commit dbb1fab,
  which adds only these records and documents, and passed 18 of 18 steps in
  41 minutes.
* DRC read the default sample of windows (seed 0). A second sample of the
  same layouts is recorded in ``runs/top_signoff.rst``.
