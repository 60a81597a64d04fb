Fork mends (release 1.4)
========================

Release 1.4 is release 1.3 with two faults of the lane's fork mended
(design review F1 and F2). The RTL change is in ``rtl/cabac_fork.v`` alone:
a core reset lets a set write whose first word is written finish, and a
commit that matches a held batch of its beat without finding its winner
there is dropped and counted. The clock, budgets, floorplan and flow
settings are release 1.3's. Every flow figure below is the flow's own
timing at SS, sign-off figures say so.

The two faults
--------------

F1 showed as a set with the new word 0 and the old words 1 and 2 after a
core reset that fell within two cycles of a commit, while the commit's
three words went into free cycles between another beat's fork reads. F2
showed at ``COPIES`` 2, 3 and 5 as a commit that was neither written nor
counted after a ``RELEASE`` had caught its beat between two batches. The
testbench's new runs ``reset_write`` and ``release_split`` fail on release
1.3's RTL and pass on the mended RTL:

=========== ============================== =================================
``COPIES``  ``reset_write``, release 1.3   ``release_split``, release 1.3
=========== ============================== =================================
4           fails (beat 16, torn set)      passes (no beat spans two batches)
2           fails (beat 16, cycle 620)     fails (``DROPPED`` 1, expected 2)
3           fails (beat 16, cycle 627)     fails (``DROPPED`` 1, expected 2)
5           fails (beat 16, cycle 489)     fails (``DROPPED`` 4, expected 5)
=========== ============================== =================================

On the mended RTL ``tests/run_bench.sh`` passes 13 of 13 runs and
``tests/run_copies.sh`` 39 of 39. ``reset_write`` makes 224 tries on all
eight lanes (``rst_n`` 0 to 3 cycles after the commit, 8 to 11 cycles long,
with no competing fork or one 0 to 5 cycles after the commit) and accepts
either whole state. Release 1.3's RTL tore the set in 58 of them. Its probe
candidates are chosen so that a set made of whole words of both states
matches neither.

These weaknesses of the two runs stand:

* Word 2 of both SRAMs holds reserved contexts only, which no bin changes,
  so a tear between words 1 and 2 can't be seen. Only tears at word 0 and
  word 1 are told apart.
* ``release_split`` checks one outcome, the commit dropped and counted,
  because the locked testbench can't tie a probe's result to a register
  read. A design that wrote the commit, which the interface allows when the
  ``RELEASE`` comes first by only a few cycles, would fail it. It commits
  winners of the released batch only.
* Both runs depend on this RTL's cycle timing (hops, fork reads ahead of
  writes, the register port's crossing). A retimed design can move the
  windows that they sweep.
* Sign-off takes at most twelve bench runs. Its bench, coverage and mutant
  checks run ``reset_write`` but not ``release_split``, whose fault needs
  ``COPIES`` other than 4. The landing checks run both at every ``COPIES``
  value.

Run 38: layout of the mended RTL
--------------------------------

Synthesis of the mended lane gave 34,296 cells (34,264 in release 1.3). The
top has no RTL change, but its synthesis reads the lane's timing view and
came out with 4,737 cells against 4,830, with the dropped counter's adder
built anew. The lane's scan chain file took the new names of 22 flops
whose enable synthesis now builds as logic (``prob_left``); the order is
unchanged.

The first top closed with +0.2 ps of setup after the ECO stage, on the
dropped counter's adder (``u_regs.drop_count[0]`` to ``u_regs.dropped[31]``),
against +30.1 ps in release 1.3. Setup repair on global routes had stopped
at the top's function-mode ``scan_out`` paths, from the dispatcher's last
scan flops to the east edge::

    32c | ... |  -54.571 |  -3057.7 |  77 | scan_out[2]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9945] The repair goes by the worst end, so some of the 53 ends
    that miss may be within reach.

After detailed routing and the threshold swap these paths met with
+41.8 ps, so the global routes had read them about 55 ps short, and the
repair never brought the other ends to the 54 ps margin. The route step now
repairs the ends within reach past the worst one (commit 48d0cb3, with the
router hook of e1e4022). The lane's layout is unchanged by it (its DEF is
byte for byte the same, MD5 ``acaa56f0``).

=================================== ============ ============
Top, flow (SS)                      First top    Run 38
=================================== ============ ============
Ends short of the 54 ps margin      53           17
Setup after routing                 -2.2 ps      +1.7 ps
Setup after the ECO stage           +0.2 ps      +15.0 ps
Hold after the ECO stage (FF)       +15.9 ps     +13.0 ps
Flat setup, top paths               +0.2 ps      +19.8 ps
=================================== ============ ============

Sign-off on run 38
------------------

Whole runs of the sign-off command with ``--record`` on run 38's layouts
(commit e381562 for the lane, the base and the refit)::

    SIGNOFF PASS cabac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afyon_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail cabac_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL afyon_cabac-refit (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The refit's run started beside the base's while the lane's whole run was
still in its last checks, and its ``levels`` check found no passed lane run
on that GDS. Run alone after the lane's run had ended, ``levels`` passed on
the same layout. ``make signoff`` runs the lane first, as the release run
(run 40) did. The first lane run, before sign-off's bench list was cut to
twelve runs, failed ``design`` on 13 runs (at most 12).

=================================== ================ ================
Sign-off figure                     Release 1.3      Run 38
=================================== ================ ================
Lane setup at SS                    +18.9 ps         +27.7 ps
Lane hold at FF                     +2.5 ps          +2.4 ps
Top setup at SS (refit)             +30.3 ps         +16.4 ps (+18.7)
Top hold at FF (refit)              +8.2 ps (+7.4)   +11.5 ps (+10.4)
Flat setup, hold                    +4.5, +2.5 ps    +16.9, +3.1 ps
Block mean ``clk`` arrival, SS, FF  609.7, 427.7 ps  630.6, 441.9 ps
Skew, SS, FF                        55.3, 47.7 ps    49.7, 43.3 ps
Block energy a cycle                114.35 pJ        114.97 pJ
Lane logic, top logic a cycle       4.887, 3.668 pJ  4.954, 3.767 pJ
Lane IR drop, VDD and VSS           0.47%, 0.50%     0.62%, 0.53%
SLVT share, all levels              8.2%             10.9%
Mutants, top and lane               30+18, 26+14     30+17, 26+14
=================================== ================ ================

The top's worst setup path is now a commit input (``cmt_data[8]`` into
``u_commit.data_q[8]``, +16.4 ps), and its worst hold path the same
register's ``cmt_data[2]`` (+11.5 ps). The block's mean arrival moved
20.9 ps later at SS. The lanes' own mean arrival is 204.5 ps at SS, and
the rest lies in the top's tree, which the tree builder built anew for the
new lane views, within the run-to-run spread of about 25 ps that
``runs/speed_grade.rst`` records. It was not compared cell by cell with
release 1.3's tree. The integration notes state it as an interface
change.

Run 39: first release run
-------------------------

A clean checkout of commit d3735fc rebuilt the three layouts byte for byte
as run 38 and ran ``make signoff``. The lane's whole run failed one check::

    FAIL  mutants      1 of 2 items passed, 991 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
            note: survivor 27 (all): rtl/cabac_fork.v:300: 'fork_start & view0_fresh'
            stuck at 1 in ..., in the logic of u_fork.init_word

Mutant 27 loads the initial word in every cycle, which only changes reads
that no output uses. Run 38's lane run, on the same layout and draw, had set
it aside by sign-off's analysis and redrawn it. In run 39 the machine
carried the landing checks for part of the lane's run, and the analysis
ended undecided within its time-out, so the mutant stayed a survivor. The
top runs were stopped, and the lane's configuration takes ``patience = 2``
(commit 5442e1d), which doubles sign-off's time-outs. The bench and the
draw are unchanged. Run 40, the release run on that commit, without the
landing checks beside it, set the mutant aside again. Which of the two
changes decided it was not tested (``runs/release.rst``).

Spare reach at run 38
---------------------

``flow/spare_reach.tcl`` on run 38's routed layouts with sign-off's SS
parasitics gives the reach table that the specification lists. Three of the
lane's nine regions fall below half their pitch (five in release 1.3), and
the top's register file keeps its reach (26.7 um against 3.0 um):

=========== ========= ======== ======== ========
Region      p10 slack Reach    Pitch/2  Floor
=========== ========= ======== ======== ========
Lane centre 59.2 ps   4.7 um   6.8 um   65.2 ps
Lane NW     62.2 ps   5.7 um   7.5 um   67.5 ps
Lane S      61.0 ps   5.3 um   7.8 um   68.4 ps
Lane W      69.1 ps   8.0 um   5.3 um   61.0 ps
Lane N      88.6 ps   14.5 um  8.2 um   69.6 ps
Top north   59.4 ps   4.8 um   21.6 um  109.7 ps
Top south   49.3 ps   1.4 um   16.1 um  93.2 ps
=========== ========= ======== ======== ========
