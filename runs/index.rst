Runs
====

Each row is a run of the flow at full size that decided something. The
record named in the last column gives the paths, the diagnosis and the fix.
WNS and TNS are setup figures at SS and hold is at FF, from the flow's own
timing at the stage reached: ideal clocks and placement parasitics after
detailed placement, the built tree and placement parasitics after the clock
tree, extracted wires after routing. Overflow is the global router's, DRC
the detailed router's count of violations. Runs 6 and 8 ran in a scratch
copy of the repository with the lane's SRAMs moved to its edges, and run 9
there with port buffers and the shift-mode crossing constraints as well. That
floorplan was then taken into the repository (commit ec2a7e8).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - c9bac41
     - ``cabac_lane``
     - synthesis, ``COPIES`` 2 to 5
     - --
     - --
     - --
     - --
     - --
     - 8,141 to 13,045
     - `sizing <sizing.rst>`_
   * - 2
     - 547fe1a
     - ``cabac_lane``
     - detailed placement
     - +36.5
     - 0
     - not run
     - not routed
     - not routed
     - 10,184 (62%)
     - `first placement <first_placement.rst>`_
   * - 2
     - 547fe1a
     - ``afyon_cabac``
     - detailed placement
     - −505.7
     - −738.6
     - not run
     - not routed
     - not routed
     - 135,191 (73%)
     - `first placement <first_placement.rst>`_
   * - 3
     - 8bba656
     - ``afyon_cabac``
     - detailed placement
     - +22.2
     - 0
     - not run
     - not routed
     - not routed
     - 135,191 (73%)
     - `first placement <first_placement.rst>`_
   * - 4
     - not committed
     - ``cabac_lane``
     - clock tree
     - +24.9
     - 0
     - +4.1
     - not routed
     - not routed
     - 11,029 (67%)
     - `lane routing <lane_routing.rst>`_
   * - 5
     - not committed
     - ``cabac_lane``
     - global route, failed
     - --
     - --
     - --
     - 1,686 nets over 967 tracks
     - not routed
     - 11,029 (67%)
     - `lane routing <lane_routing.rst>`_
   * - 6
     - not committed, SRAMs at the edges
     - ``cabac_lane``
     - final
     - +25.2
     - 0
     - +0.9
     - 214 tracks, all with free tracks
     - 0
     - 10,672 (65%)
     - `lane routing <lane_routing.rst>`_
   * - 7
     - not committed
     - ``afyon_cabac``
     - clock tree, placed lane view
     - --
     - --
     - --
     - not routed
     - not routed
     - 135,191 (73%)
     - `top clock tree <top_clock_tree.rst>`_
   * - 8
     - not committed, on run 6
     - ``afyon_cabac``
     - final, shift hold failed at sign-off
     - +28.5
     - 0
     - +9.3
     - 5 tracks, all with free tracks
     - 0
     - 136,049 (73%)
     - `top clock tree <top_clock_tree.rst>`_
   * - 9
     - not committed, SRAMs at the edges
     - ``cabac_lane``
     - final, sign-off trial passed
     - +23.7
     - 0
     - +0.1
     - 195 tracks, all with free tracks
     - 0
     - 10,774 (65.6%)
     - `lane routing <lane_routing.rst>`_
   * - 9
     - not committed, on run 9's lane
     - ``afyon_cabac``
     - final, sign-off trial passed
     - +16.9
     - 0
     - +9.0
     - 10 tracks, all with free tracks
     - 0
     - 135,632 (73%)
     - `top clock tree <top_clock_tree.rst>`_
   * - 10
     - 09b70ba
     - ``cabac_lane``
     - final; sign-off trial: setup +22.3, hold −3.0 at FF (4 scan links)
     - +10.1
     - 0
     - −2.4
     - 1,688 tracks on 1,658 edges, all with free tracks
     - 0
     - 10,821 (65.9%)
     - `lane routing <lane_routing.rst>`_
   * - 10
     - 09b70ba
     - ``afyon_cabac``
     - final; sign-off trial: setup +24.1, hold +8.0, clocks pass
     - +21.8
     - 0
     - +7.5
     - 6 tracks on 6 edges
     - 0
     - 135,497 (73%)
     - `top clock tree <top_clock_tree.rst>`_
   * - 11
     - not committed
     - ``cabac_lane``
     - ECO and final, sign-off trial passed
     - +10.0
     - 0
     - +1.1
     - 1,688 tracks, all with free tracks
     - 0
     - 10,821 (65.9%)
     - `lane ECO <lane_eco.rst>`_
   * - 11
     - not committed, on run 11's lane
     - ``afyon_cabac``
     - ECO with nothing to mend and final, sign-off trial passed
     - +4.4
     - 0
     - +8.5
     - 6 tracks, all with free tracks
     - 0
     - 135,601 (73%)
     - `lane ECO <lane_eco.rst>`_
   * - 12
     - a829505
     - ``cabac_lane``
     - ECO (own extraction, 5 cells) and final; sign-off trial: setup +22.2, hold +0.5, slack, electrical and clocks pass
     - +10.0
     - 0
     - +1.1
     - 1,688 tracks on 1,658 edges, all with free tracks
     - 0
     - 10,821 (65.9%)
     - `lane ECO <lane_eco.rst>`_
   * - 12
     - a829505
     - ``afyon_cabac``
     - ECO (nothing to mend) and final; sign-off trial: setup +41.6, hold +8.2, slack, electrical and clocks pass
     - +44.1
     - 0
     - +8.4
     - 6 tracks on 6 edges
     - 0
     - 135,497 (73%)
     - `lane ECO <lane_eco.rst>`_
   * - 13
     - 9a1ce89
     - ``cabac_lane``
     - final and views, the router's own options moved into hooks; same DEF as run 12; own checks pass
     - +10.0
     - 0
     - +1.1
     - 1,688 tracks on 1,658 edges, all with free tracks
     - 0
     - 10,821 (65.9%)
     - `own checks <own_checks.rst>`_
   * - 13
     - 9a1ce89
     - ``afyon_cabac``
     - final and views; same DEF as run 12; whole sign-off OPEN on two ``tool:`` rows; flat timing +10.0 ps setup, +1.05 ps hold, 52.8 ps skew
     - +44.1
     - 0
     - +8.4
     - 6 tracks on 6 edges
     - 0
     - 135,497 (73%)
     - `top sign-off <top_signoff.rst>`_

   * - 14
     - 6dac6d4
     - ``afyon_cabac`` refit
     - final, new layout of the synthesized netlist; flat setup −10.7 ps
     - +8.8
     - 0
     - +9.2
     - not kept
     - 0
     - 1,173.2 × 159.3 um
     - `refit <refit.rst>`_
   * - 15
     - not committed
     - ``afyon_cabac`` refit
     - final, base's placement with new trees and routing; flat setup −5.3 ps
     - +15.1
     - 0
     - +8.6
     - not kept
     - 0
     - 1,173.2 × 159.3 um
     - `refit <refit.rst>`_
   * - 16
     - 4f53dac
     - ``afyon_cabac`` refit
     - ECO on the base's routed layout and final; flat and own checks pass
     - +44.1
     - 0
     - +8.4
     - south pins' nets only
     - 0
     - 135,468 (73%), 1,173.2 × 159.3 um
     - `refit <refit.rst>`_
   * - 17
     - a13cd5e
     - ``afyon_cabac``, base and refit
     - top from synthesis to final and refit ECO, with the top's scan segment at the chain tail; sign-off equiv, rtl, crossings, slack pass (``--only``)
     - +25.4
     - 0
     - +9.0
     - 0
     - 0
     - 135,531 (73%)
     - `scan tail <scan_tail.rst>`_
   * - 18
     - 484f3ca
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release run: clean checkout to GDS and views, whole sign-off and ``--release`` runs, every own check; SIGNOFF PASS at all three
     - +24.4 (top), +22.2 (lane)
     - 0
     - +8.7 (top), +0.5 (lane)
     - 0
     - 0
     - 135,531 (73%)
     - `release <release.rst>`_
   * - 19
     - working tree before e938bba
     - ``cabac_lane``
     - release 1.1 trial: clock gates inferred on the lane's enables, routed, power and slack
     - +41.7
     - 0
     - +0.8
     - 0
     - --
     - 16,691
     - `power <power.rst>`_
   * - 20
     - e938bba
     - ``cabac_lane``
     - plus the RVT swap after routing and the hold ECO aimed at 2 ps
     - +22.1
     - 0
     - +1.0
     - 0
     - --
     - 16,691
     - `power <power.rst>`_
   * - 21
     - working tree
     - ``afyon_cabac``
     - top attempts 1 to 3 for the power goal (gates, delay-cell hold, setup margins)
     - -3.4 to +16.2
     - --
     - +8.7 to +10.5
     - 0
     - --
     - 197,028
     - `power <power.rst>`_
   * - 22
     - 5197831
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.1 candidate: whole sign-off runs with ``--record``; lane SIGNOFF PASS, top OPEN on its power goal; flat setup -0.26 ps
     - +0.1 (top), +22.1 (lane)
     - 0
     - +8.7 (top), +1.0 (lane)
     - 0
     - 0
     - --
     - `power <power.rst>`_, `release <release.rst>`_
   * - 23
     - 265ed33
     - ``afyon_cabac``
     - routed; the dispatcher's data registers behind 48 gates, trunk held against repair; ``--only power,slack``
     - +20.95
     - 0
     - +8.74
     - 0
     - 0
     - --
     - `power <power.rst>`_
   * - 24
     - (not committed alone)
     - ``afyon_cabac``
     - routed; hold on the global routes aiming 7 ps, threshold swap keeping 51 ps and 90.4 ps at outputs; ``--only power,slack``
     - +45.94
     - 0
     - +9.06
     - 0
     - 0
     - --
     - `power <power.rst>`_
   * - 25
     - ce6fa14
     - ``afyon_cabac``, base and refit
     - routed; constraints read again once parasitics stand; ``--only power,slack``, then whole runs with ``--record``
     - +41.13
     - 0
     - +7.33
     - 0
     - 0
     - 135,409
     - `power <power.rst>`_, `release <release.rst>`_
   * - 26
     - 2c91a54
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.1, first try: clean checkout, ``make signoff`` passed every step; machine shut down during the ``--release`` runs, no verdict
     - +41.1 (top), +22.1 (lane)
     - 0
     - +7.3 (top), +1.0 (lane)
     - 0
     - 0
     - 135,409
     - `release <release.rst>`_
   * - 27
     - 53944a8
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.1: clean checkout, ``make signoff`` and ``--release`` on each level and revision, all SIGNOFF PASS
     - +41.1 (top), +22.1 (lane)
     - 0
     - +7.3 (top), +1.0 (lane)
     - 0
     - 0
     - 135,409
     - `release <release.rst>`_
   * - 28
     - 07cb173
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.2, spares placed: placed and routed, floorplan check; lane whole run (``record`` failed on release 1.1's figures)
     - +34.3 (lane, sign-off), +18.8 (top, flow)
     - 0
     - +2.1 (lane)
     - 0
     - 0
     - 135,471
     - `eco <eco.rst>`_
   * - 29
     - 763e8c4
     - ``afyon_cabac``, base and refit with the ECO
     - ECO stage, five attempts on the working build; ``--only frozen,equiv,rtl,slack`` on the base's ECO
     - +32.5 (flow, attempt 5); +38.4 (sign-off)
     - 0
     - +9.2
     - 0
     - 0 (attempt 1: 9,184)
     - 135,471
     - `eco <eco.rst>`_
   * - 30
     - 89305db
     - ``cabac_lane``, ``afyon_cabac``, base, refit and both ECOs
     - release 1.2 candidate, working build: whole runs with ``--record`` of all five, every one SIGNOFF PASS; flat timing, views and own checks pass
     - +38.4 (top, all four), +34.3 (lane); +24.0 flat
     - 0
     - +9.2 (top), +2.1 (lane); +2.2 flat
     - 0
     - 0
     - 135,471
     - `eco <eco.rst>`_
   * - 31
     - dee7132
     - ``cabac_lane``, ``afyon_cabac``, base, refit and both ECOs
     - release 1.2, first release run, not completed: clean checkout, ``make signoff`` passed every step but the base's whole run, which the kernel stopped for memory; the base's run repeated by hand and passed; ``--release`` passed on the lane, and the ECO revisions' release runs were stopped unfinished
     - as run 30 (final DEFs byte for byte equal)
     - 0
     - as run 30
     - 0
     - 0
     - 135,471
     - `release <release.rst>`_
   * - 32
     - 612a985
     - ``cabac_lane``, ``afyon_cabac``, base, refit and both ECOs
     - release 1.2 release run: clean checkout, ``make signoff`` passed every step with SIGNOFF PASS for all five; ``--release`` SIGNOFF PASS on all five (the refit's repeated after the command's own mutant check stopped on a busy script file)
     - as run 30 (final DEFs byte for byte equal)
     - 0
     - as run 30
     - 0
     - 0
     - 135,471
     - `release <release.rst>`_
   * - 33
     - 045b212
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - first layout at 833 ps with the read-clear counters in the RTL: routed to GDS; ``--only slack`` on the lane and the base
     - +7.7 (lane), +17.0 (top); sign-off +18.3 (lane), +17.4 (top)
     - 0
     - +2.11 (lane), +8.31 (top); sign-off +1.29 (lane), +7.9 (top)
     - not counted
     - 0
     - 10,632 (lane, 65%); 135,360 (top)
     - `speed grade <speed_grade.rst>`_
   * - 34
     - 79eb6de, with 3f900b0's spare floors and lane hold aim
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - routed, views and flat timing: flat hold fails by 1.07 ps at ``cand_data[57]``; block mean 630.8 ps at SS
     - +4.7 flat
     - 0
     - −1.07 flat (fail)
     - not counted
     - 0
     - as run 33
     - `speed grade <speed_grade.rst>`_
   * - 35
     - 3f900b0
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - top tree in clusters of 32, input hold trim, top hold aim 16 ps, route repair to 54 ps: flat passes, mean 604.7 ps; lane's whole sign-off fails ``electrical`` (17 scan enable pins at 0.332 ns), top's ``slack`` +1.1 ps hold at ``scan_in[0]``
     - +35.0 (top, sign-off); +4.7 flat
     - 0
     - +1.1 (top, sign-off); +3.05 flat
     - not counted
     - 0
     - as run 33
     - `speed grade <speed_grade.rst>`_
   * - 36
     - 29c2889
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.3 layout: trim with a 10 ps allowance for rerouting, slew repaired with ``scan_en``'s case analysis lifted; lane's whole run SIGNOFF PASS; base and refit whole runs with ``--record``
     - +18.9 (lane), +30.3 (top), sign-off; +4.5 flat
     - 0
     - +2.50 (lane), +8.15 (top), sign-off; +2.5 flat
     - 1,542 tracks (lane's global route; detailed route clean)
     - 0
     - 10,632 (lane, 65%); 135,360 (top)
     - `speed grade <speed_grade.rst>`_
   * - 37
     - 2250e9d
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.3 release run: clean checkout, ``make signoff`` passed every step with SIGNOFF PASS for all three in 64.6 minutes; ``--release`` SIGNOFF PASS on all three
     - as run 36 (final DEFs byte for byte equal)
     - 0
     - as run 36
     - as run 36
     - 0
     - 10,632 (lane, 65%); 135,360 (top)
     - `release <release.rst>`_
   * - 38
     - e381562
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.4 layout of the fork mends: first top +0.2 ps after the ECO stage (repair stopped on global routes), then the top's route repair goes on past ends it can't close; lane and base SIGNOFF PASS, refit every check but ``levels`` (a race with the lane's run); whole runs with ``--record``
     - +27.7 (lane), +16.4 (top), sign-off; +16.9 flat
     - 0
     - +2.40 (lane), +11.5 (top), sign-off; +3.1 flat
     - 1,160 tracks (lane's global route; detailed route clean)
     - 0
     - 10,584 (lane, 64%); 135,493 (top)
     - `fork mends <fork_mends.rst>`_
   * - 39
     - d3735fc
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - first release run of release 1.4: clean checkout rebuilt run 38's layouts byte for byte; the lane's whole run failed ``mutants`` (25 of 30, mutant 27 left undecided on a loaded machine); top runs stopped
     - as run 38
     - 0
     - as run 38
     - as run 38
     - 0
     - as run 38
     - `fork mends <fork_mends.rst>`_
   * - 40
     - 5442e1d
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release run of release 1.4 on run 39's build (same build inputs, lane sign-off at ``patience = 2``): lane SIGNOFF PASS; base and refit runs stopped in DRC to run the landing checks
     - as run 38
     - 0
     - as run 38
     - as run 38
     - 0
     - as run 38
     - `release <release.rst>`_
   * - 41
     - 36f94d9
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - clean checkout, ``make signoff``: lane and base SIGNOFF PASS, refit failed ``record`` on its power rows, which run 38 wrote before the lane's run had ended; every own check passed; lane ``--release`` SIGNOFF PASS
     - as run 38 (final DEFs byte for byte equal)
     - 0
     - as run 38
     - as run 38
     - 0
     - as run 38
     - `release <release.rst>`_
   * - 42
     - ec5db5d
     - ``cabac_lane``, ``afyon_cabac``, base and refit
     - release 1.4 release run: clean checkout, ``make signoff SIGNOFF_FLAGS=--release`` passed every step with SIGNOFF PASS and ``release`` true for all three; landing checks 19 of 19
     - as run 38 (final DEFs byte for byte equal)
     - 0
     - as run 38
     - as run 38
     - 0
     - as run 38
     - `release <release.rst>`_

Run 13 rebuilt both levels from a clean build folder after the router's own
options moved from the flow scripts into ``tools/pnr_hooks.tcl``. Its final
DEFs, netlists and lane timing views are byte for byte those of run 12, so
the sign-off runs on run 12's layout stand for it.

RTL freeze
----------

The RTL was frozen at commit c9bac41, the last change to ``rtl/`` and
``sim/``, once both levels had reached GDS, the lane had given SIGNOFF PASS,
the top had given SIGNOFF OPEN on the two sign-off limitations alone, and
coverage stood at 98.8% of lines and 98.2% of branches in the lane and 99.0%
and 98.6% at the top. None of runs 1 to 13 called for an RTL change. A later
change needs a reason from a report, a review or a failing test, and is
recorded here.

Release 1.1 changed the RTL once, at commit c029353, for the power that the
top's register group table showed (``power.rst``): the dispatcher's head
register loads only with a beat that it keeps, and both of its data
registers sit behind the clock-gate wrapper. The top's mutant check ran
right after the edit (``mutants.rst``). The lane's RTL is unchanged.

Release 1.2 leaves ``rtl/`` as it is. The read-clear counters are the ECO's
patch in ``eco/``, which make applies to a copy of the sources, and the ECO
revisions are signed off against that patched RTL (``eco.rst``).

Release 1.3 changes the RTL once, at commit 045b212: release 1.2's
read-clear patch is applied to ``rtl/cabac_regs.v``, because a new mask set
is implemented from RTL. No RTL change was made for the 833 ps clock, since
every path class closed in the layout (``speed_grade.rst``). The counters
have a unit testbench of their own (``make regs-test``).

Release runs
------------

An earlier ``make signoff`` from a clean checkout of commit 99feddb (about
2 h 50 min) gave SIGNOFF PASS for the lane and SIGNOFF OPEN for the top on
two ``tool:`` items of the scan stitching, which run 17 removed, and failed
the refit's record check for want of its rows in ``runs/signoff.csv``.

Run 42 is the release run of release 1.4 (commit ec5db5d): ``make signoff``
from a clean checkout at the release bars passed every step, with SIGNOFF
PASS and ``release`` true for the lane, the base and the refit
(``runs/release.rst``). Run 41,
on commit 36f94d9, failed only the refit's ``record`` check, on power rows
that run 38 had written before the lane's run ended. Runs 39 and 40, on
commits d3735fc and 5442e1d, rebuilt the same layouts byte for byte. Run
39's lane run failed ``mutants`` on a survivor that sign-off's analysis left
undecided, and run 40's top runs were stopped before they ended.

Run 37 is the release run of release 1.3 (commit 2250e9d): ``make
signoff`` from a clean checkout passed every step with SIGNOFF PASS for the
lane, the base and the refit at 833 ps, and its final DEFs equal run 36's
byte for byte (``runs/release.rst``).

Run 32 is the release run of release 1.2 (commit 612a985): ``make
signoff`` from a clean checkout, running the top configurations two at a
time, passed every step, and ``--release`` runs of all five configurations
gave SIGNOFF PASS; its final DEFs equal run 30's byte for byte
(``runs/release.rst``).

Run 31 is release 1.2's first release run (commit dee7132). It rebuilt
every layout byte for byte as run 30, but four top sign-off runs side by
side ran out of memory and the kernel stopped the base's, so the run could
not declare the release (``runs/release.rst``).

Run 27 is the release run of release 1.1 (commit 53944a8, with the build
inputs of 2c91a54), on the same plan, and its final DEFs equal run 25's
byte for byte (``runs/release.rst``). Run 26 was the same on 2c91a54 and was
cut off by a machine shutdown during its ``--release`` runs.

Run 18 is the release run of release 1.0 (commit 484f3ca): ``make signoff``
from a clean checkout and then ``--release`` runs of the lane, the base and
the refit, all SIGNOFF PASS, with every own check passed
(``runs/release.rst``). The whole sign-off runs of run 17 and its second DRC
sample are in ``runs/top_signoff.rst``.
