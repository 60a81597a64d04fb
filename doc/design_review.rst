Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements added cases S1 to S5, and the first layout
added L1, a change of the lane floorplan. That change had a review of its own
that found no serious fault. Its four minor findings (two stale run records,
the lane's chain order left uncommitted, a stale utilization figure, and a
spine wire ten times longer than the lane's port budgets assumed) were fixed. The table keeps each
failing case, its severity, the fix now in the specification and the test or
run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``), or runs recorded under ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the first plan
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Lane 4 under sustained load: commits served in port order behind
       forks. A's write waits for C's fork, which waits for the slot that A's
       write frees, so the lane and the candidate port stop for good.
     - serious
     - Commits never wait for forks. A beat sees every commit taken no later
       than itself (*Afyon-CABAC interface*, "Ordering and outcomes").
     - ``workload`` (eight lanes under load, commits at and past the deadline, no lane stalls, every count checked); ``commits`` (hold bank full)
   * - R2
     - Lane 0 at one beat every 12 cycles with commits 12 cycles after the
       counts: a fork needed a free slot, giving about 18 cycles a batch.
     - serious
     - The move into the hold bank is gated, not the fork. A finished batch
       waits in the copies. The commit deadline for full rate is stated.
     - ``workload`` (each lane alone at commit delays up to the deadline, ``FIGURE batch_cycles 12``)
   * - R3
     - Lane 0 idle, a commit to set S and the next beat for S in the same
       cycle: the fork waited for the writes, 22 to 23 cycles of latency.
     - serious
     - A fork whose set has a commit queued or being written takes that
       commit's held data for all three words.
     - ``forward`` (commit then dependent beat at gaps 0 to 6 on lanes 0 and 7, latency at most 21 asserted)
   * - R4
     - A beat held in the dispatcher for lack of credit sees a commit that was
       taken after it.
     - minor
     - The outcome is stated instead of the order. A commit taken after the
       beat, before its fork, may or may not be seen. A lane without credit
       holds the candidate port.
     - ``forward`` (commit taken after the beat, either state accepted); ``lanes`` (lane without credit holds the port)
   * - R5
     - The header had no init type, so a set initialized for the other inter
       slice type started wrong (general_merge_flag 21 against 6, preCtxState
       85 against 97 at QP 22).
     - serious
     - A 2-bit init type in the header selects the table.
     - ``traffic`` (every QP with every init type); the model's own checks (preCtxState 85 and 97 at QP 22)
   * - R6
     - Stitching by location ends lane 7's segment on another flop in the
       refit, so ``scan_out`` differs from the base and the proof fails.
     - serious
     - The chain order is a committed file that later layouts reuse. Proofs
       hold ``scan_en`` at 0 and leave the scan outputs out.
     - ``make place`` reuses ``flow/scan/LEVEL.chains``; ``make eq`` proves the final netlists of run 12 with ``scan_en`` at 0; ``make scan-shift`` traces every chain of run 12 against the committed files and shifts through all 16 (``runs/own_checks.rst``); the refit (run 16) keeps the base's chains, passes the same scan shift, and ``make refit-eq`` proves its netlist against the RTL and the base's (``runs/refit.rst``). From run 17 the top's segment closes each chain, so sign-off's own ``equiv`` and ``rtl`` pass (``runs/scan_tail.rst``), and whole runs of the base and the refit give SIGNOFF PASS (``runs/top_signoff.rst``).
   * - R7
     - IR drop judged at TT. A grid at 81% of its limit at TT is 1.23 times
       over it at SS.
     - serious
     - Power and IR are judged at SS. The 3% is shared as 2.0% in a lane and
       1.0% at the top.
     - The limits files (``[power] corner``, ``ir_drop_pct`` 2.0 and 1.0); sign-off's ``ir`` check at SS passed on run 12 at both levels and again in the whole runs of run 17 (lane 0.47%, ``runs/lane_signoff.rst``; top 0.78% in both revisions, ``runs/top_signoff.rst``).
   * - R8
     - A registered ``res_ready`` takes a result twice, or halves the port's
       rate below the 0.67 results a cycle that eight lanes need.
     - serious
     - ``res_ready`` drives the output stage's load enable directly, outputs
       still come from flip-flops.
     - ``backpressure`` (``res_ready`` random and toggling every cycle, backlog drained at full rate)
   * - R9
     - A bi-predicted AMVP candidate has 17 context-coded bins, but only bins 1
       to 8 were coded.
     - serious
     - The binarizer emits up to 17 bins, and a batch lasts as long as its
       longest candidate.
     - ``traffic`` (1 to 17 bins against the model)
   * - R10
     - No clock structure to hold 120 ps of skew from a west clock pin to
       eight lanes.
     - serious
     - M6 and M7 trunk from the west pin to the centre, then a balanced tree.
       Port budgets count from the mean arrival.
     - Clock plan in the *Afyon-CABAC specification*; run 12's trees (``runs/top_clock_tree.rst``); ``make flat-timing`` measures 52.8 ps of skew at SS and 43.1 ps at FF over every ``clk`` register of all levels on run 12, and 54.1 and 45.8 ps on run 17, and port registers within 23.3 ps of the mean (``runs/own_checks.rst``); sign-off's ``clocks`` check passed at both levels, on run 17 with the top's port registers within 7.3 ps of the mean (``runs/top_signoff.rst``).
   * - R11
     - ``COPIES`` other than 4 coded nothing with the fifth copy, or left the
       fourth candidate without a count.
     - serious
     - A batch takes up to ``COPIES`` queued candidates of one set, so every
       value from 2 to 5 codes real candidates.
     - ``tests/run_copies.sh`` (the ``traffic``, ``commits`` and other runs at ``COPIES`` 2, 3 and 5); the sizing record under ``runs/``
   * - R12
     - Taking the refit strip out of the lanes left 277 um2 for repair and cut
       the M4 tracks past the SRAMs.
     - minor
     - The top's south band holds the strip from the start. The lanes are the
       same in both revisions.
     - ``make check-floorplan`` and ``make check-final`` on run 12 (refit strip 5.14% of the height, no rows in it; lane utilization 65.9% routed); the refit (run 16) leaves the lanes as they are and keeps the north, west and east pins' coordinates (``runs/refit.rst``).
   * - S1
     - Both slots full, batch C waits in the copies while its result leaves.
       C's commit finds no slot and is dropped, and C later takes a slot that
       is never freed.
     - serious
     - A beat's result leaves only once all its batches are held, so a commit
       can only come for a held beat.
     - ``commits`` (hold bank full, finished batch waits in the copies, commits in every order)
   * - S2
     - A commit arriving during a fork: word 0 came from the SRAM and words 1
       and 2 from the commit, a set that never existed.
     - serious
     - The fork chooses its source once, when it starts. Fork reads are three
       consecutive cycles ahead of any write.
     - ``forward`` (commit taken after the beat, two commits one cycle apart: the beat sees the whole old or the whole new set)
   * - S3
     - A CU of four beats whose winner is chosen after all counts: beats 1 and
       2 fill the bank, beat 3 waits, beat 4 never forks, and the candidate
       port stops.
     - serious
     - The sender must commit or release a beat before it waits for a third
       result of the lane. The bank holds one kept beat and one being coded
       at every ``COPIES`` (two slots at 4, four otherwise).
     - ``traffic`` (a CU of five beats keeps the best and releases the loser)
   * - S4
     - Commit writes delayed forks by one cycle, so a lane fell to 12.5 cycles
       a batch at a commit delay within the deadline.
     - serious
     - Fork reads have priority over writes, and the held data is forwarded
       meanwhile. The deadline is measured over every delay up to it.
     - ``workload`` (each lane alone, commit delay swept up to the deadline, 12 cycles a batch at every delay)
   * - S5
     - The header and candidates lacked the list lengths and CU-dependent
       context selections, so equal beats could need different counts.
     - serious
     - All 384 bits are laid out, with last-index flags and the skip and
       direction context selections. Reference lists are limited to eight
       entries to fit.
     - ``traffic`` (every field and kind against the model); *Afyon-CABAC interface*, "Beat layout"
   * - L1
     - The SRAM pair back to back in the middle of the lane blocks M1 to M4
       over 84 of the lane's 122.85 um. 1,686 nets between the lane's halves
       meet 967 tracks in the strips above and below it, and global routing
       fails.
     - serious
     - SRAM A at the core's west edge, SRAM B at the east edge, pins facing
       the logic between them. The 768-bit fork now runs from each SRAM
       inwards.
     - ``runs/lane_routing.rst`` (global route before and after);
       ``make check-floorplan`` holds the new places and orientations

Release 1.1 plan: power recovery
--------------------------------

The plan of release 1.1 was read by one reviewer against the requirements,
the released design and the release 1.0 power figures before the work
started. Each row gives the failing case in the first plan and the fix now in
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the first plan
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The lane misses its power goal after three attempts and lists it. The
       lane then reads SIGNOFF OPEN, the top's ``levels`` check needs the
       lane to pass, and ``--release`` allows nothing open, so no level can
       be released while the README names 1.1.
     - serious
     - Release 1.1 is declared only when ``--release`` passes on the lane,
       the base and the refit. Otherwise release 1.0 stays the release and
       the README names the 1.1 candidate's commit, figures and misses.
     - ``runs/release.rst``, section on release 1.1; README
   * - P2
     - The lane's control draw is caught at exactly its bar (14 of 20). A new
       enable stuck at 1 changes the outputs only in cycles that are not
       valid, which the locked testbench cannot see, so one such mutant drawn
       drops the lane below the bar.
     - serious
     - No lane RTL change. Synthesis gates the enables that the RTL already
       has. RTL enables only at the top, with ``--only mutants`` after each
       edit. The rule that also barred an enable whose new logic the
       testbench cannot catch was replaced in the second plan for the top:
       sign-off's mutant check replaces a mutant that a proof shows changes
       no output, which covers a power-saving enable whose extra loads
       nothing uses, and a survivor is recorded while the bars hold with the
       default draw.
     - sign-off ``mutants`` on both levels; ``runs/mutants.rst`` (the top's
       run right after the dispatcher's enables: 30 of 30 and 18 of 20
       control caught, no survivor on the new enables)
   * - P3
     - LVT cells or fewer buffers in the lane's tree raise its insertion
       delay. The chip balances to the block's mean arrival, and the top's
       sign-off reads the lanes from their timing views, so it would not see
       the change.
     - serious
     - The lane's mean arrival is held within 10 ps of release 1.0's (198 ps
       at SS, 130 ps at FF), the flat setup margin of release 1.0. The top's
       tree is rebuilt and flat timing run after each lane change.
     - ``make flat-timing``; clock arrival table in
       ``doc/integration.rst``; ``runs/power.rst``
   * - P4
     - Power judged at placement has no clock tree or hold cells, while the
       clock network is a third of the lane's logic power. The top counts
       each lane at the power of the lane's run in its default folder, so a
       top judged first reads release 1.0's lanes.
     - serious
     - Every step is judged on the routed layout. The lane's whole run in
       its default folder comes before the top's.
     - ``runs/power.rst``, one row a step
   * - P5
     - The lane's power is that of ``u_lane3``, whose beats arrive in 1.95%
       of the cycles, and all eight lanes are loaded together only from 634
       to 1,599 ns of 8,004 ns. A saving on the whole run overstates the
       saving at full load.
     - serious
     - The goals stay on the whole workload run. The power over the
       full-load window is recorded beside it for 1.0 and 1.1, through
       configurations that no verdict uses.
     - ``signoff/*.fullload.toml``; ``runs/power.rst``; README

Release 1.1, second plan: the top
---------------------------------

The candidate of the first plan missed the top's power goal and flat setup.
The second plan for the top (the dispatcher's enables, a clock tree designed
with its gates, the lane's clock view, input hold and the threshold swap's
margin) was read by one reviewer against the requirements, the plan and the
candidate's records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the plan
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - The plan blamed the block's move of clock arrival (+80.4 ps at SS,
       +47.0 ps at FF) on the lane's timing view. A short view can only move
       the lanes against the top's registers, which would have put the
       port registers about 72 ps from the mean and raised flat skew, yet
       they sat 11.1 ps from it with 45.4 ps of skew. The 72.4 ps lie on
       the path that both share.
     - serious
     - The candidate's tree was compared with release 1.0's before a new
       one was built. The route step's repair had buffered the trunk
       (+32.2 ps) and the tree builder had built three more levels below
       it (+52.2 ps). The trunk is now held against repair, and the
       view's insertion delay was measured to be that of its registers.
     - tree comparison in ``runs/power.rst``; ``make flat-timing``
   * - Q2
     - The hand-off constraints read up to 42.0 ps less setup than the
       project's at the top's outputs. A path swapped down to 10 ps in
       sign-off reads about -32 ps in the file that the chip times the block
       with, and the views check failed only on a file more optimistic than
       the project's.
     - serious
     - The swap keeps 51 ps at the top and 39.4 ps more on cells that drive
       outputs, and the views check fails on any negative slack under the
       hand-off constraints.
     - ``make views``, seen failing once on a bad input
       (``runs/own_checks.rst``); worst hand-off slack in
       ``runs/power.rst``
   * - Q3
     - Attempt 1 gated the spare register under the old tree and put gated
       port registers 72.8 ps from the mean arrival. The dispatcher's gates
       judged on their own layout before the new tree would fail the same
       way and be dropped again.
     - serious
     - The mutant run followed the RTL edit at once, and the gates' timing
       and power were judged with the new tree on one routed layout.
     - ``runs/power.rst``, row for the dispatcher's gates with the held
       trunk
   * - Q4
     - The refit moves the south pins 8.64 um up, so ``cmt_valid``,
       ``cmt_data`` and ``res_ready`` arrive about 1.8 ps earlier at FF. A
       base repaired to exactly its hold need reads about -2 ps on them in
       the refit.
     - moderate
     - Hold is repaired 7 ps past the need at the top, covering the 1.8 ps
       and the 5.8 ps by which the flow read hold better than sign-off.
     - the refit's whole sign-off run, hold at FF in both modes


Release 1.2: spare cells and a metal-only ECO
---------------------------------------------

The plan for release 1.2 (spare cells in every level, and read-clear
counters carried to both revisions as a metal-only ECO) was read by one
reviewer against the requirements, the plan and release 1.1's records and
sources. Its findings are numbered S1 to S4 within this release, apart from
the first review's S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the plan
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Software reads ``BEATS`` and then writes to clear it. An access takes
       about 7 ``clk_reg`` cycles (about 37 ``clk`` cycles), so about 24
       beats at full rate are counted between the read and the clear and
       then wiped. No read can fall in the write's own cycle, so keeping
       only that cycle's event gives the base's port traces with the clear
       one cycle earlier, and a testbench written from the interface can't
       fail the base.
     - serious
     - The counters become read-clear. A read returns the count and
       restarts the counter at that cycle's events, and a write still
       clears and keeps its cycle's events. The test is conservation: the
       sum of a counter's reads equals the events sent.
     - the ECO testbench's conservation runs, failing on the base and
       passing on both ECO revisions (``runs/eco.rst``)
   * - S2
     - The top's synthesis maps onto cells that no cluster holds (NAND3,
       AND2, OR2, AO21, FA and others) with names that don't match the
       base's, so the changed registers' cones would have to be copied
       whole onto cells that the base layers lack.
     - moderate
     - The patch is written on the base netlist's own nets and mapped onto
       the clusters' types only: each counter's clear takes the access
       strobe in place of the write strobe, and the low bits take the
       cycle's events under a clear. ``flow/eco_patch.py`` finds the nets
       by their function, checks the patch on random register states and
       writes it; 28 gates on release 1.1's netlist and 30 on release
       1.2's.
     - ``frozen`` and ``equiv`` of both ECO revisions, ``make eco-eq``
   * - S3
     - A spare NAND2 takes 14 to 27 ps at SS before any wire, and a patch
       of two gate levels misses a 10 ps margin by tens of picoseconds.
     - moderate
     - The reach is derived per region from the registers' own slack less
       two gate levels (45 ps), and the changed counter bits' slack is
       shown before and after the patch. The first patch took 16 ps from
       the ``DROPPED`` adder by one load on its first register, so the
       top's route step now repairs setup to 40 ps.
     - the ECO stage's slack report, sign-off ``slack`` and
       ``make flat-timing`` on the ECO revisions
   * - S4
     - ``scan_stitch.tcl`` traces every scan flop's clock to a port, so a
       spare scan flop placed before stitching stops it. Placed after, it
       still fails the project's floorplan check, which counts every scan
       flop as on a chain.
     - moderate
     - Spares are placed in the detailed placement step after stitching,
       with their clock tied. The floorplan and scan checks leave
       ``spare_*`` out with that reason, and a used spare flop is listed
       under the ECO's ``[frozen]`` ``except`` and not scanned.
     - ``make check-floorplan`` and ``make scan-shift`` on release 1.2's
       layouts; the check failing on an unstitched functional flop
       (``runs/own_checks.rst``)

Release 1.3: the 1.2 GHz speed grade
------------------------------------

The plan for release 1.3 (both revisions closed at 833 ps, the read-clear
counters folded into the RTL, power goals as energy per core cycle) was read
by one reviewer against the requirements, the plan, release 1.2's
specification, constraints, run records and sources, and the sign-off
command's notes on timing, function and power. Its findings are numbered T1
to T6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the plan
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Release 1.2's port inputs had +41.1 ps (``cmt_data``) to +67.6 ps
       (``cand_valid``) at 952 ps, so -51 to -78 ps at 833 ps with the
       430, 500 and 380 ps budgets kept. The port register sits at its pin,
       and the path pays 5% OCV on the whole clock insertion (about 60 ps at
       a 600 ps mean arrival) and its hold padding at SS speed.
     - serious
     - The core port budgets keep their share of the period (45.168%,
       39.916% and 52.521%), because the neighbouring blocks run on the same
       clock. The block's mean clock arrival is brought down, and each
       input's hold padding is sized to its own need.
     - sign-off ``slack`` on the port paths at 833 ps, and the mean arrival
       from ``make flat-timing``
   * - T2
     - A second binarizer stage moves the first bin to edge 4 + h, so lanes
       0 and 7 reach 21 cycles. A stage in the dispatcher or fork then gives
       22, one in the return path 25, and one in the commit or hold
       write-back frees the hold slot a cycle late, so the locked commits
       case (deadline 18 - 2h) codes a batch every 13 cycles.
     - serious
     - Only the binarizer may take a stage. Every other class is
       restructured within its own cycle, with the rest from threshold and
       sizing.
     - the testbench's ``latency_cycles`` and ``batch_cycles`` figures and
       their goals
   * - T3
     - ``BEATS`` split at bit 16 with a registered carry, at 0x0000FFFF: a
       beat leaves the low half at 0 with the carry pending, a read in the
       next cycle returns 0 and restarts, and the carry is lost or added to
       the new count. The workload never counts past bit 10.
     - serious
     - Counters keep whole carry chains. Only their decode and strobe side
       may be retimed, and a retimed unit is proved sequentially equal to
       the folded RTL.
     - ``make regs-test`` (the counters' unit testbench with its mutants),
       and the sequential proof of any retimed unit
   * - T4
     - With the reach taken from the tenth-percentile slack less 45 ps, the
       lane's west region falls to 0 to 3 um at 833 ps. Keeping the old
       reach needs about 534 clusters against 87, about 600 um\ :sup:`2`
       more against about 246 um\ :sup:`2` left under 66%.
     - serious
     - Spares keep release 1.2's grid and area. The reach table is derived
       again at 833 ps, and the specification lists the regions whose reach
       falls below the half-pitch, where a late fix must bring its own
       timing fix.
     - ``make check-final`` (utilization) and the reach table from
       ``flow/spare_reach.tcl`` at 833 ps
   * - T5
     - A block exactly at 134.23 pJ a cycle at 833 ps with about 9.5 mW of
       leakage draws about 142.2 mW at 952 ps, above release 1.1's 141.0 mW,
       because leakage does not scale with the clock.
     - minor
     - The plan no longer claims that one layout meets the 952 ps power
       goals. The record gives the power at 952 ps as dynamic energy over
       0.952 ns plus leakage.
     - sign-off ``power`` (leakage and total) in the release record
   * - T6
     - ``rst_reg_n`` falls after the request is seen in the ``clk`` domain
       and before the port is marked dead: the access is performed and
       restarts the counter, while the register port's reset clears the
       read data and the acknowledge, so the count never reaches software.
     - minor
     - The interface states that a read abandoned by a register-port reset
       may or may not restart its counter, and the conservation claim
       excludes runs with a register-port reset.
     - the testbench's ``reg_reset`` run and the interface's register map
       and reset table

Release 1.4: the fork mends
---------------------------

Two faults of release 1.3's lane fork lost a commit's state without any sign
at the ports. They were found in the design, not in a plan, and are numbered
F1 and F2. The mend changes no unit, port, register, pipeline stage, budget
or floorplan, so it had no plan review of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case in the design
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - ``rst_n`` falls within two cycles after a commit is taken, while the
       lane writes its three words into the free cycles between another
       beat's fork reads, and stays low for 8 to 11 cycles. The reset
       clears the write queue between words, so the set keeps the new
       word 0 and the old words 1 and 2, and a later beat on the set counts
       from neither state (COPIES 4 and 2).
     - serious
     - A core reset lets a write whose first word is written finish its
       other words, and drops the rest of the queue. No fork runs in reset,
       so the write ends within three cycles.
     - the testbench's ``reset_write`` run, at every ``COPIES`` value
   * - F2
     - With ``COPIES`` 2, a ``RELEASE`` write lands while a beat has its
       first batch held and its second batch in the copies. The release
       clears the first batch's commit flag, the second batch is held with
       its flag set, and a commit whose winner was in the first batch
       matches the second batch by tag, finds no winner copy, and is
       neither written nor counted as dropped. The specification described
       this as a commit that writes nothing.
     - serious
     - A commit that matches a held batch of its beat but finds no winner
       copy there is dropped and counted. The specification and the
       interface state that every commit is written or dropped and counted.
     - the testbench's ``release_split`` run at ``COPIES`` 2, 3 and 5
