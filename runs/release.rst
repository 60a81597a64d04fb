Release 1.4 release run (runs 41 and 42)
========================================

Release 1.4 is declared on run 42. Its layouts are run 38's
(``runs/fork_mends.rst``), and every clean checkout below rebuilt them byte
for byte (final DEF MD5 ``acaa56f0`` lane, ``8fda3b1f`` base, ``24dceead``
refit).

Run 41: the refit's record rows
-------------------------------

A clean checkout of commit 36f94d9, with an empty build folder and the
specification's locked files beside it, ran ``make signoff`` (``THREADS=8``)
from 19:18 to 21:23 UTC. ``make final views`` took 11 minutes, the lane's
whole run 23 minutes and the two top runs side by side 84 minutes, most of
it DRC. The 18 hand-off constraints files passed their check, and the
refit's pin comparison passed. The lane and the base passed, and the refit
failed one check::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       19 of 21 items passed, 0 s
            fail energy_pj: 114.97, recorded as 3.7662 (within 0.0753)
            fail power_mw: 138.02, recorded as 4.5213 (within 0.0904)
    SIGNOFF FAIL afyon_cabac-refit (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    make signoff: failed: signoff-revisions

The refit's rows in ``runs/signoff.csv`` came from its whole run in run 38,
which started before the lane's run had ended. That run found no lane
power to count, so it recorded the top's own logic alone (4.52 mW) as the
block's power. Every other figure of the three runs equals run 38's, and
the refit's IR drop, which also counts the lanes, is now 0.69% (0.40% in
run 38). A run of the refit's ``size``, ``placement``, ``slack``,
``bench``, ``power`` and ``goals`` checks with ``--record`` on this build
renewed the rows, and only the two failing ones changed (114.968 pJ and
138.017 mW, commit f652a19).

Every own check of run 41 passed: ``check-final``, ``flat-timing`` (its
reports equal run 38's but for run times), ``scan-shift`` (16 of 16
chains), ``fourstate``, ``regs-test`` (its eight mutants caught),
``fourstate-final``, ``eq`` (every proof EQUIVALENT) and ``check-route``.
The lane's ``--release`` run on the same build, on 3 cores beside the top
runs, passed with ``release`` true and mutant 27 set aside by the analysis
as in run 38::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 42: ``make signoff`` at the release bars
--------------------------------------------

``make signoff`` now passes ``SIGNOFF_FLAGS`` to each sign-off run (commit
ec5db5d), so one run can judge every level at the release bars. A clean
checkout of that commit ran ``make signoff SIGNOFF_FLAGS=--release`` from
21:38 to 23:26 UTC, 108 minutes, with the landing checks beside it in
another clean checkout. Every sign-off run gave SIGNOFF PASS with ``release`` true, and
every own check passed::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

================ ====== ============================ =================
Configuration    Cores  Mutants (all, control)       DRC windows read
================ ====== ============================ =================
``cabac_lane``   14     26 of 30, 14 of 20           37 of 182
``afyon_cabac``  7      30 of 30, 17 of 20           402 of 2,006
refit            7      30 of 30, 17 of 20           378 of 1,888
================ ====== ============================ =================

The lane's analysis set mutant 27 aside again, with the landing checks
running beside it. Each run's figures equal run 41's but for simulation
times, and so equal run 38's except the refit's power, which now counts
the lanes. These are the README's release 1.4 figures:

=================================== =================================
Sign-off figure                     Run 42
=================================== =================================
Lane setup at SS, hold at FF        +27.7 ps, +2.4 ps
Base setup at SS, hold at FF        +16.4 ps, +11.5 ps
Refit setup at SS, hold at FF       +18.7 ps, +10.4 ps
Block energy a cycle (base, refit)  114.969 pJ, 114.968 pJ (138.02 mW)
Top IR drop (base and refit)        0.69%
=================================== =================================

The own checks gave the same results as run 41 on the same files:
``check-final`` (SLVT 11.1% of the lane's cells, 6.3% of the top's own,
10.9% of all levels), ``flat-timing`` (setup +16.9 ps, hold +3.1 ps in
both revisions), ``scan-shift`` (16 of 16 chains), ``fourstate``,
``regs-test``, ``fourstate-final``, ``eq`` (both levels and the refit
against the RTL and against the base, every proof EQUIVALENT) and
``check-route`` on all three layouts. DRC read the default window sample
only; no other seed was drawn.

Landing checks
--------------

``.ci/run`` on a clean checkout of commit ec5db5d with an empty ``HOME``,
at a lower scheduling priority beside run 42, from 21:38 to 23:27 UTC:
19 passed, 0 failed, in 6,522 s on 8 threads. The top's function sign-off
took 1,573 s, the ``COPIES`` regression 2,229 s, the route step 273 s and
flat timing 487 s.


Release 1.4, first release runs (runs 39 and 40)
=================================================

Release 1.4's layouts are run 38's (``runs/fork_mends.rst``), whose whole
sign-off runs in the working build gave SIGNOFF PASS for the lane and the
base, and every check but ``levels`` for the refit, which passed ``levels``
in a run of its own.

A clean checkout of commit d3735fc, with an empty build folder and the
specification's locked files beside it, built the three layouts and their
views (``make final views``) and began ``make signoff`` (run 39). Its lane
run failed ``mutants`` on a survivor that sign-off's analysis had left
undecided, and the top runs were stopped. The checkout then took commit
5442e1d, which changes the lane's sign-off configuration only
(``patience = 2``), and ran ``make signoff`` again from 15:26 UTC (run 40).
The build inputs of the two commits are the same, so every stage was up to
date.

The final DEFs equal run 38's in the working build byte for byte (MD5
``acaa56f0`` lane, ``8fda3b1f`` base, ``24dceead`` refit). The 18 hand-off
constraints files passed their check with no negative slack, and the
refit's pin comparison passed::

    PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch and move 8.640 um with the edge

Run 40's lane run passed, with mutant 27 set aside by the analysis as in
run 38::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's and the refit's runs began at 15:55 UTC, side by side on 7
cores each, and were stopped at 16:25 UTC, before they ended, to give the
machine to the landing checks of the release commit. Their DRC, which read
all 402 and 378 windows of the sample in about 75 minutes in run 38, had
read 89 and 78, and no check had failed. The own checks of ``make signoff``
follow them, so they were not run in run 40 either. On run 38's working build, whose layouts
and netlists are the same files, every own check passed: ``check-final``,
``flat-timing``, ``check-route``, ``fourstate``, ``regs-test``, ``eq``
(both levels and the refit against the RTL and the base, every proof
EQUIVALENT), ``scan-shift`` (16 of 16 chains) and ``fourstate-final``. The
top runs' figures from run 38 are in ``runs/fork_mends.rst``. No ``--release`` run was made in runs 39 and 40. A
start of the landing checks beside run 39 was stopped to give the release
run the machine.

Landing checks
--------------

``.ci/run`` on a clean checkout of commit 42ed424 with an empty ``HOME``,
from 16:25 UTC, passed its first seven steps: the lane's function sign-off
(313 s), the top's (928 s), the testbench (155 s), the ``COPIES`` runs
(760 s), ``fourstate`` and ``regs-test``. Its layout steps were still
running when this record was written. The steps after them were run as
separate commands on run 38's build, which holds the same layouts, and
passed: ``check-route``, ``eq``, ``check-floorplan``, ``check-final``,
``flat-timing``, ``scan-shift``, ``fourstate-final``, ``lane-early`` and
``top-early``.


Release 1.3 run (run 37)
========================

Release 1.3 is declared on this run. It ran on commit 2250e9d, whose build inputs
are those of commit a0aa7b4 (2250e9d adds records only). A clean checkout,
with an empty build folder and the specification's locked files beside it,
ran ``make signoff`` (``THREADS=8``, the lane's sign-off on 14 cores, then
the base and the refit side by side on 7 cores each, then the own checks)
from 01:29 to 02:34 UTC, 64.6 minutes. The landing checks of the same
commit ran in another clean checkout at the same time. The ``--release``
runs followed, each in a folder of its own, the lane's as soon as its whole
run had ended.

Rebuild
-------

``make final views`` rebuilt both levels and the refit from synthesis to
GDS with their views. The final DEFs equal run 36's in the working build
byte for byte (MD5 ``d806b424`` lane, ``9fc8552d`` base, ``102fca16``
refit). The 18 hand-off constraints files passed their check with no
negative slack, and the refit's pin comparison passed::

    PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch and move 8.640 um with the edge

Sign-off in ``make signoff``
----------------------------

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` item compared its figures with the rows of
``runs/signoff.csv`` that run 36 wrote, and passed. The own checks that
followed all passed: ``check-final`` (lane utilization 64.8% routed, SLVT
8.3% of the lane's cells, 6.1% of the top's own, 8.2% of all levels),
``flat-timing`` on both revisions in both modes (setup +4.5 ps, hold
+2.5 ps at FF, skew 55.3 ps at SS and 47.7 ps at FF, mean ``clk`` arrival
609.7 ps at SS and 427.7 ps at FF, port registers within 25.5 ps of the
mean), ``scan-shift``, ``fourstate``, ``regs-test``, ``fourstate-final``,
``eq`` (both levels and the refit against the RTL and against the base)
and ``check-route`` on all three layouts::

    make signoff: every step passed

Release runs
------------

Each configuration's ``--release`` run in the same checkout, in a folder of
its own, gave SIGNOFF PASS with the release bars, ``release`` true and no
check left unrun:

================ =========== ============== ============================ =================
Configuration    Cores       Ran (UTC)      Mutants (all, control)       DRC windows read
================ =========== ============== ============================ =================
``cabac_lane``   3           01:48 to 02:29 26 of 30, 14 of 20           37 of 182
``afyon_cabac``  7           02:36 to 03:10 30 of 30, 18 of 20           402 of 2,006
refit            6           02:30 to 03:08 30 of 30, 18 of 20           378 of 1,888
================ =========== ============== ============================ =================

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults

The lane's ``--release`` run shared the machine with the two top whole runs
and the landing checks, and the top revisions' with each other. DRC read
the default window sample only; no other seed was drawn.

Landing checks
--------------

``.ci/run`` on a clean checkout of commit 2250e9d with an empty ``HOME``,
beside the release run's ``make signoff``: 19 passed, 0 failed, in 2,971 s
(49.5 minutes) on 8 threads. The top's function sign-off took 1,002 s, the
``COPIES`` regression 638 s, the route step 111 s and flat timing 360 s.
The ECO stage and the ECO testbench are no longer among the steps.

Release 1.2 run (run 32)
========================

Release 1.2 is declared on this run. It ran on commit 612a985, whose build
inputs are those of commit e98e814 (612a985 changes records only): a clean
checkout, with an empty build folder and the specification's locked files
beside it, ran ``make signoff`` (``THREADS=8``, the lane's sign-off on 14
cores, then the base, the refit and both ECO revisions two at a time on 7
cores each, then the own checks), and then the sign-off command with
``--release`` on each of the five configurations. It started at 18:13 UTC.
No other run shared the machine. The most memory in use, sampled each
minute, was 39 GB of 47, with two top runs and the lane's release run side
by side.

Rebuild
-------

``make final views`` rebuilt both levels from synthesis to GDS, the refit,
the ECO stage on the base and on the refit, and the views of all five. The
final DEFs equal those of run 30 in the working build and of run 31 byte for
byte (MD5 ``f9ea5fa5`` lane, ``0ba3892e`` base, ``8971147a`` refit,
``39fb1346`` base ECO, ``8dda9c4f`` refit ECO). The 30 hand-off constraints
files passed their check, with no negative slack, and both pin comparisons
(the refit against the base, the refit's ECO against the base's ECO)
passed::

    PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch and move 8.640 um with the edge

Sign-off in ``make signoff``
----------------------------

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-base_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit_eco: 31 passed; not applicable: antenna, rebuilt, faults

In each, the lock check compared the project with the specification's
locked files, and the record check compared the figures with
``runs/signoff.csv`` (19 figures for the lane, 20 for each top
configuration) and passed.

Own checks in ``make signoff``
------------------------------

=========================== ====================================================
Check                       Result
=========================== ====================================================
``make check-final``        pass: channels 8.04 um, lane utilization 64.5%,
                            refit strip 8.64 um (5.14%) with no rows, SLVT
                            9.7% lane, 3.0% top, 9.4% all levels; 87 lane
                            and 57 top spare clusters, inputs tied, outputs
                            open; every scan flop on a chain, spare flops
                            left out
``make flat-timing``        pass at SS and FF in both modes on the base, the
                            refit and both ECO revisions, with an empty
                            pending list: setup +24.0 ps (SS, in a lane), hold
                            +2.2 ps (FF), skew of ``clk`` 64.3 ps (SS) and
                            55.7 ps (FF), mean arrival 600.2 ps and 422.5 ps
``make scan-shift``         pass: 16 of 16 chains in the base and in the
                            refit (6,324, 6,315 and 6,316 long); the ECO
                            revisions were not shifted
``make fourstate``          pass: no control output unknown in 150 cycles
``make fourstate-final``    pass on the lane, the base and the refit
``make eq``                 pass: lane, base and refit against the RTL, the
                            refit against the base, both ECO revisions
                            against the patched RTL, and the refit's ECO
                            against the base's ECO
``make check-route``        pass on all five, no router violation
=========================== ====================================================

The step ended at 19:46 UTC after 5,589 s with ``make signoff: every step
passed``.

Release bars
------------

The lane's ``--release`` run started once its whole run had ended, beside
``make signoff``, on 2 cores (3,143 s). The top runs followed ``make
signoff``: the base and the refit side by side on 7 cores each (2,090 s for
the base), then both ECO revisions side by side on 7 each (2,068 s and
2,037 s), then the refit's again, alone on 14 cores (1,182 s). The run
ended at 21:16 UTC, 3 h 2 min after it started::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-base_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit_eco: 31 passed; not applicable: antenna, rebuilt, faults

The refit's first ``--release`` run ended after 1,681 s with ``SIGNOFF
FAIL afyon_cabac-refit (not signed off): 30 passed; failed: mutants``. Its
mutant check had stopped before any mutant ran, on an error of the sign-off
command's own::

    ERROR mutants      0 of 1 items passed, 380 s
        error run: the bench did not start: prlimit: failed to execute .../release_refit/mutants/bench0/test=reg_reset,verilator+rand+reset+2,verilator+seed+11.sh: Text file busy

The command could not start a script that it had just written (the
system's "text file busy" error, which a file still open for writing
gives). Every other check of that run passed, DRC included. Nothing in the
checkout changed, and the refit's ``--release`` run was repeated in its own
folder once the ECO revisions' runs had ended; it passed, and the line
above is the repeat's. Both reports stay in the release build
(``release_refit`` and ``release_refit2``).

Each passing ``report.json`` has ``release`` true and no check left unrun.
The lock check passed in each, and the record check compared every figure
with ``runs/signoff.csv`` and passed. Lines of the base ECO's run::

    PASS  frozen       8 of 8 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  rtl          6 of 6 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 2065 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The mutant draws gave the figures of the whole runs: the top caught 30 of
30 and 18 of 20 control in the base and in both ECO revisions (the ECO
revisions' on the patched RTL), the lane 26 of 30 and 14 of 20 control.
The ECO revisions' goals held no cell added, removed, moved or resized
(0 each), and ``frozen`` found no change to the base layers, the pins, the
outline, the clock tree or the held masks (M6, M7, V5 and V6 in the base's
ECO; M5 to M7 and V4 to V6 in the refit's).

DRC windows and the ECO
-----------------------

The release runs' DRC read the default sample of windows: 37 of the lane's
182, 402 of the base's and the base ECO's 2,006, and 378 of the refit's and
the refit ECO's 1,888. ``flow/eco_drc_windows.py`` set the 58 nets of the
patch against the windows that each ECO revision's release run read: on the
base's ECO, 45 lie wholly in windows read and 13 partly; on the refit's ECO,
43 wholly and 15 partly; none lies outside every window read, so no further
seed was drawn. The parts outside the windows were read by the router's own
DRC alone (``make check-route``, no violation). The nets are named in
``runs/eco.rst``.

Not run or not judged
---------------------

* DRC read the default sample of windows (seed 0) only.
* ``make scan-shift`` shifted the base's and the refit's chains, not the
  ECO revisions'.
* The full-load power figures stay those of release 1.1's ``--only power``
  runs (``runs/power.rst``); none was run on release 1.2's layouts.
* The landing checks (``.ci/run``) were not run in the release checkout
  (below).

Landing checks
--------------

The landing checks (``.ci/run``) ran after the release run, alone on the
machine, with an empty home folder, on a clean checkout of commit 636f482,
which adds these records to 612a985 and changes no build input: ``ci: 19
passed, 0 failed`` in 2,470 s (41 min) on 8 threads. The ECO stage runs in
the ``route`` step (``make final``, 101 s for the lane's and the top's
routing, both revisions and both ECO revisions), and the ECO's testbench in
the ``eco-bench`` step (99 s, eleven runs). The longest step is the top's
function sign-off (mutants and coverage, 886 s).

Release 1.2 run (run 31), not completed
=======================================

Release 1.2 was not declared on this run, its first release run, on
commit dee7132: a clean checkout, with an empty build folder and the
specification's locked files beside it, ran ``make signoff`` (``THREADS=8``,
the lane's sign-off on 14 cores, then the base, the refit and both ECO
revisions side by side on 4 cores each, then the own checks). It started at
14:58 UTC. Each configuration's ``--release`` run was to start once its
whole run had ended.

Rebuild
-------

``make final views`` rebuilt both levels, the refit and both ECO revisions
from synthesis to GDS, with their views. The final DEFs of all five equal
the working build's of run 30 byte for byte (MD5 ``f9ea5fa5`` lane,
``0ba3892e`` base, ``8971147a`` refit, ``39fb1346`` base ECO, ``8dda9c4f``
refit ECO), so run 30's recorded figures stand for this layout.

Sign-off in ``make signoff``
----------------------------

::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac-refit: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-base_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make[2]: *** [Makefile:217: signoff-top] Killed

The four top runs side by side, with the lane's release run beside them,
ran out of the machine's 47 GB: the kernel's out-of-memory killer stopped
the base's run (``Out of memory: Killed process 2783 (python3)``, 5.4 GB
resident) about seven minutes in, after its ``macros`` check. The lock and
record checks passed in the four runs that finished. Commit e98e814 makes
``make signoff`` run the top configurations two at a time on 7 cores each.
The base's whole run was repeated by hand in the same checkout on 3 cores
(below).

Own checks in ``make signoff``
------------------------------

Every own check passed on all five layouts:

=========================== ====================================================
Check                       Result
=========================== ====================================================
``make check-final``        pass: lane utilization 64.5%, refit strip 8.64 um
                            with no rows, SLVT 9.7% lane, 3.0% top, 9.4% all
                            levels, 87 and 57 spare clusters tied
``make flat-timing``        pass at SS and FF in both modes, on the base, the
                            refit and both ECO revisions: setup +24.0 ps (SS,
                            in a lane), hold +2.2 ps (FF), skew of ``clk``
                            64.3 ps (SS) and 55.7 ps (FF), mean arrival
                            600.2 ps and 422.5 ps
``make scan-shift``         pass: 16 of 16 chains in each revision
``make fourstate``          pass: no control output unknown in 150 cycles
``make fourstate-final``    pass on the lane, the base and the refit
``make eq``                 pass: lane, base and refit against the RTL, the
                            refit against the base, both ECO revisions
                            against the patched RTL, and the refit's ECO
                            against the base's ECO
``make check-route``        pass on all five, no router violation
=========================== ====================================================

The run ended at 16:44 UTC, after 1 h 46 min, with ``make signoff: failed:
signoff-revisions``, for the base's stopped run alone.

Release bars
------------

The lane's ``--release`` run passed, with ``release`` true and no check
left unrun::

    SIGNOFF PASS cabac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` runs of both ECO revisions started at 16:42 UTC, beside
the base's repeated whole run, on 4 cores each. At 17:00 their DRC had read
about 50 of 402 and 378 windows, so they could not end before the session's
landing, and they were stopped unfinished. No ``--release`` run of the base
or the refit was started. Run 31 therefore gave no release verdict for the
four top configurations.

The base's whole run, repeated by hand in the release checkout from 15:55
UTC on 3 cores after the kernel had stopped it in ``make signoff``, passed
at 17:27 UTC, with the lock check and the record check (20 of 20 figures)
passed::

    SIGNOFF PASS afyon_cabac: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So every level and revision of release 1.2 has passed a whole sign-off run
from this clean checkout, but ``make signoff`` did not pass as one run, and
only the lane has passed ``--release``. The next release run starts from a
clean checkout of a commit that has e98e814's two-at-a-time rule.

Not run or not judged
---------------------

* ``--release`` on the base, the refit and both ECO revisions.
* The landing checks ran on commit 708de2f, not in the release checkout
  (below).
* DRC read the default sample of windows only (402 of the base's 2,006, 378
  of the refit's 1,888).

Landing checks
--------------

The landing checks (``.ci/run``) ran with an empty home folder on a clean
checkout of commit 708de2f, whose build inputs are those of the release
commit but for the make rule that dee7132 added for the ECO revisions'
sign-off, which the landing checks don't run: ``ci: 19 passed, 0 failed`` in
54 minutes on 6 threads, beside the working build's sign-off runs. The ECO
stage runs in the ``route`` step (``make final``, 148 s for the lane's and
the top's routing, both revisions and both ECO revisions), and the ECO's
testbench in the ``eco-bench`` step (106 s, eleven runs).

Release 1.1 run (run 27)
========================

Release 1.1 is commit 53944a8, whose build inputs are those of commit
2c91a54 (the commits between them change records only). A clean checkout of
it, with an empty build folder, ran ``make signoff`` and then the sign-off
command with ``--release`` on each level and revision. It started at 08:25
UTC. ``make signoff`` took 3,795 s (``THREADS=8``, the lane's sign-off on 14
cores, the base's and the refit's side by side on 7 each), and the three
``--release`` runs side by side (lane on 3 cores, base and refit on 6 each)
took 3,146 s. The run ended at 10:21 UTC. No other run shared the machine.

Run 26 was the same on commit 2c91a54. Its ``make signoff`` passed every
step in 3,050 s, but the machine was shut down during its ``--release``
runs, which left no verdict, so run 27 repeated the whole release run.

Rebuild
-------

``make final views`` rebuilt both levels from synthesis to GDS, the refit
and the views. The final DEFs of the lane, the base and the refit are byte
for byte those of run 25 in the working build and of run 26 (``5b30fcc8``, ``d3ac571e``
and ``13eac44f`` by MD5), so the whole runs recorded on run 25 stand for
this layout. The 18 hand-off constraints files passed their check, with no
negative slack, and the pin comparison passed::

    PASS  pins: north, west and east pins keep their coordinates; south pins keep order and pitch and move 8.640 um with the edge

Sign-off in ``make signoff``
----------------------------

::

    SIGNOFF PASS cabac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS afyon_cabac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS afyon_cabac-refit: 30 passed; not applicable: lock, antenna, rebuilt, faults

These runs compare their figures with ``runs/signoff.csv``, which the whole
runs of run 25 wrote, and the record check passed in each (19 figures for
the lane, 20 for each revision). The lock check had nothing to compare in
these three runs, because the folder beside the release checkout held no
copy of the specification's locked files. The copy was put in place before
the ``--release`` runs, and their lock check compared it.

Own checks in ``make signoff``
------------------------------

=========================== ====================================================
Check                       Result
=========================== ====================================================
``make check-final``        pass: channels 8.04 um, lane utilization 63.7%,
                            refit strip 8.64 um (5.14%) with no rows, SLVT
                            9.7% lane, 3.4% top, 9.4% all levels
``make flat-timing``        pass at SS and FF in both modes, both revisions,
                            with an empty pending list: setup +12.4 ps (SS,
                            in a lane; +32.4 ps at the top), hold +2.3 ps
                            (FF), skew of ``clk`` 66.3 ps (SS) and 48.8 ps
                            (FF), mean arrival 634.9 ps and 442.4 ps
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

Each ``report.json`` has ``release`` true and no check left unrun. The lock
check compared the project with the specification's locked files in each
(3 of 3 items). Lines of the base's run::

    PASS  mutants      2 of 2 items passed, 2552 s
    PASS  drc          3 of 3 items passed, 3143 s
        note: the deck ran on 402 of the die's 2006 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The mutant draws gave the figures of the whole runs: the top caught 30 of 30
and 18 of 20 control, the lane 26 of 30 and 14 of 20 control. The lane's
DRC read 37 of its 182 windows and the refit's 378 of 1,888.

Not run or not judged
---------------------

* The CI script (``.ci/run``) was not run in the release checkout. It ran
  afterwards, with an empty home folder, on a clean checkout of commit
  649968b, which adds these records: ``ci: 18 passed, 0 failed`` in about
  45 minutes (2,713 s of steps, the top's mutants 965 s of it).
* DRC read the default sample of windows (seed 0) only. No second sample
  was drawn for release 1.1.
* The full-load power figures come from ``--only power`` runs of
  ``signoff/*.fullload.toml`` on run 25's layout in the working build, not
  from the release checkout.

Release 1.0 run (run 18)
========================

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

Release 1.1 candidate (not declared)
====================================

Release 1.1 was to recover power with every target of release 1.0 held. It
is not declared, because the top's own logic power misses its goal after
three attempts (6.384 mW against 5.4 mW), and the top's ``levels`` and
``goals`` checks leave both revisions open. Release 1.0 (commit 484f3ca)
stays the release. The candidate is commit 5197831.

Whole sign-off runs with ``--record`` on the candidate's layout, the lane
first in its default folder and then the base and the refit side by side on
7 cores each::

    SIGNOFF PASS cabac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN afyon_cabac (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN afyon_cabac-refit (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open item is ``goals:logic_power_mw`` (6.384 mW, at most 5.4), listed in
``signoff/pending``. DRC ran on the default sample of windows (402 of 2,006
at the base, 378 of 1,888 at the refit, 37 of 182 in the lane).

Own checks on the same layout:

=========================== ====================================================
Check                       Result
=========================== ====================================================
``make flat-timing``        setup -0.26 ps at SS in function mode, a miss that
                            ``signoff/pending`` lists, so the script reports it
                            as listed (run with an empty pending list, it
                            fails, exit 1); hold +2.3 ps at FF, skew
                            45.4 ps at SS and 33.2 ps at FF, port registers
                            within 11.4 ps of the mean
``make scan-shift``         16 of 16 chains pass in both revisions, lengths
                            6,324, 6,315 and 6,316 as in release 1.0
``make fourstate``,         pass: no control output unknown 150 cycles after
``make fourstate-final``    reset, RTL and both revisions' netlists
``make check-final``        every item passes; lane utilization 63.7% routed
                            (65.9% in release 1.0), SLVT share 9.4% of all cells
``make check-route``        every item passes
``make eq``                 pass: the lane, the base and the refit against the
                            RTL, and the refit against the base, exit 0 each
=========================== ====================================================

A clean checkout of the candidate, with an empty build folder, ran ``make
final views`` in 454 s with ``THREADS=8``. Each level was synthesized and
laid out once, and a second ``make final views`` printed ``Nothing to be
done``. The three final DEFs are byte for byte those of the working build
(``5b30fcc8``, ``42a47942`` and ``91f9707b`` by MD5). Before the stamp fix,
``check-final`` inside a clean ``make signoff`` rebuilt every level a second
time, because the floorplan's stamp had summed a netlist that did not exist
yet when make read the makefile.

Not run: ``make signoff`` from a clean checkout, and the ``--release`` runs,
because the top stays open and no release can be declared from it.

The landing checks (``bash .ci/run`` with an empty ``HOME``) passed on a
clean checkout of commit 1ebde9e: 18 of 18 steps in about 39 minutes, with
``make flat-timing`` reporting its listed miss. The checkout's final DEFs
equal the candidate's byte for byte.
