Speed grade at 1.2 GHz (release 1.3)
====================================

Release 1.3 closes the block at 833 ps, with the read-clear counters of
release 1.2's ECO folded into the RTL. Runs 33 to 36 took it from the first
synthesis at 833 ps to the layout that release 1.3 signs off. Every flow
figure below is the flow's own timing at SS, with scan flops, clock gates,
5% OCV and 29 ps of setup uncertainty in. Sign-off figures say so.

Run 33: first layout at 833 ps
------------------------------

Commit 045b212 changed the clock to 833 ps in both modes, the lane's port
budgets to 430 ps in and 534 ps out, and the top's core port budgets to
their shares of the period (376.25, 332.5 and 437.5 ps). The RTL is
release 1.2's with the read-clear change folded in, which touches
``cabac_regs`` only. Synthesis times every path against the period that the
constraints give, so the lane's netlist came out 0.8% larger (34,264 cells
against 33,648 at 952 ps) and placed with +37.7 ps on ideal clocks, against
+43.8 ps at 952 ps. The plan had expected the lane to start about 85 to
95 ps short, from release 1.2's layout timed at the new period.

Path classes of the placed lane (ideal clocks, placement parasitics), each
within 120 ps of the worst, as ``flow/path_classes.tcl`` reports them:

============================================ ========= ========= ======
Class (endpoint register or output)          Worst ps  p10 ps    Pins
============================================ ========= ========= ======
``u_fork.entry_info`` (hold bank index)      +37.7     +77.7     1,672
``u_copy[*].u_coder.count_value``            +37.9     +63.1     128
output ``fwd_out_data`` (forward spine)      +41.1     +63.2     384
``u_fork.record_bins``                       +44.4     +45.2     40
output ``cmt_out_data`` (commit spine)       +47.3     +50.7     24
``u_copy[*].u_coder.g_context[*].value``     +48.1     +91.6     6,144
``u_copy[*].u_coder.lps_table``              +49.5     +80.9     500
``u_fork.init_word``                         +71.6     +162.7    512
``u_spine.head_data``                        +93.3     +128.3    192
``u_copy[*].u_coder.bin_ctx`` (binarizer)    +116.6    +217.9    680
============================================ ========= ========= ======

The binarizer's class sits 79 ps above the worst, so it takes no second
stage, and no other class needs one. No RTL change was made for timing in
release 1.3, and the pipeline, latency (20 cycles) and batch rate
(12 cycles) stay as in release 1.2.

The top's placed table is on ideal clocks, where the lanes' pins and the
core reset's bound read the timing views' and the constraints' figures
without a tree (the reset synchronizer's first stage at -83.5 ps, lane
inputs at -81.0 ps, ``scan_out`` at -41.0 ps). These classes close once
the tree stands, so the top is judged on its routed table below.

Routed, the lane had +7.7 ps setup and +2.11 ps hold in the flow, and the
top +17.0 ps and +8.31 ps. Sign-off's ``slack`` read the lane at +18.3 ps
setup and +1.29 ps hold, and the top at +17.4 ps setup (``cmt_valid`` to
``u_commit.data_q``) and +7.9 ps hold. The input ports were the top's thin
paths, each with its hold padding at SS in series:

============== ============== ============
Input          Setup at SS    Hold at FF
============== ============== ============
``cand_valid`` +38.0 ps       +21.6 ps
``cand_data``  +1.8 ps        +8.5 ps
``res_ready``  +16.8 ps       +37.3 ps
``cmt_valid``  +19.3 ps       +10.8 ps
``cmt_data``   +9.4 ps        +24.4 ps
============== ============== ============

Run 34: spare floors and lane hold
----------------------------------

The threshold swap now keeps the spare grid's floor under every region
(``flow/spare_patch.tcl``: 45 ps for two gate levels of a small LVT spare
and 1.5 ps/um each way to a cluster at half the region's pitch, from 61 ps
in the lane's west region to 110 ps in the top's north band). In the lane,
24,549 cells moved up in threshold, against 26,905 without the floors. The
lane's hold ECO aims at 3 ps, because sign-off had read 0.8 ps less than the
flow (1.29 against 2.11 ps) and the lane's hold is to stay at release 1.2's
+2.1 ps or more.

Flat timing on run 34 failed hold at FF by 1.07 ps at ``cand_data[57]`` to
``u_dispatch.spare_data[57]``. Its input budgets count from the block's own
mean arrival, which sat 8.9 ps before the one that the top's constraints
take from the lanes' timing views (410.3 against 419.2 ps at FF), because
the tree builder balances the top's registers against the lanes' latest
registers. The block's mean ``clk`` arrival was 630.8 ps at SS, 30.6 ps later
than release 1.2's.

Run 35: the top's tree and input padding
----------------------------------------

The top's tree had 18 levels from the tap, most of them repeaters of
fanout one or two along the bands, and the lane pins' branches were
balanced to the top's registers less the lanes' insertion delay. Asking the
tree builder for clusters of up to 32 registers over 80 um (a dispatcher
gate's group and the band's height) took the tree step's estimate from
223.5 to 455.2 ps down to 191.2 to 399.4 ps from the tap, and the block mean
from 630.8 to 604.7 ps at SS. Bigger BUFx24 roots and other buffer spacings
made the tree later and were not taken. The lane's own tree (7 to 8 levels,
721 leaf buffers for 12,475 sinks, 192.5 to 209.5 ps) came out no shorter
with larger clusters (188 to 248 ps in four tries), so it stays as the
builder makes it.

The routing step pads each input on its global routes in whole delay cells,
and some inputs came out with several times the margin at FF, which their
setup at SS pays for about twice over. The ECO step now trims each delay
cell behind an input port one step at a time while every path through it
keeps the hold margin at FF (``flow/eco.tcl``), and the top aims at 16 ps
of hold at FF, which covers flat timing's earlier reference. The route
step's setup repair at the top aims at the register file's spare floor of
54 ps (a patch 3 um from a cluster), in place of release 1.2's 40 ps.

The first trim read hold after each change in the session's own wires, and
rerouting the touched nets then took up to 8.3 ps off (``scan_in[0]`` into
``u_lane0``, whose buffer's load fell from 10.2 to 6.4 fF), so sign-off read
+1.1 ps there. The lane's whole sign-off failed ``electrical``: 17 pins of
the scan enable tree at up to 0.332 ns against 0.32 ns.

Run 36: the release 1.3 layout
------------------------------

The trim now keeps 10 ps beyond the margin in its own timing. The route
step repairs slew with 10% of the limit in hand and with the case analysis
on ``scan_en`` lifted, because function mode holds ``scan_en`` constant and
the repair saw no transition on its tree, where an INVx1 drove 16 BUFx12f.
With the case analysis lifted, the lane's final layout has no pin over the
slew limit in the flow's timing.

Path classes of the routed layouts (flow's extraction, propagated clocks):

============================================ ========= ========= ======
Lane class                                   Worst ps  p10 ps    Pins
============================================ ========= ========= ======
``u_copy[*].u_coder.g_context[*].value``     +4.5      +47.4     6,144
``u_copy[*].u_coder.lps_table``              +9.7      +31.0     500
``u_fork.entry_info``                        +12.4     +52.9     1,672
``u_fork.record_bins``                       +15.0     +17.7     40
``u_copy[*].u_coder.count_value``            +20.0     +50.7     128
output ``fwd_out_data``                      +22.0     +34.5     384
``u_fork.init_word``                         +22.1     +85.3     512
output ``cmt_out_data``                      +31.3     +33.2     24
============================================ ========= ========= ======

============================================ ========= ========= ======
Top class                                    Worst ps  p10 ps    Pins
============================================ ========= ========= ======
``u_commit.data_q`` (commit input)           +30.0     +42.4     48
``u_dispatch.head_data`` (candidate input)   +30.4     +43.9     768
``u_regs.results`` (counter carry)           +41.3     +100.2    64
``u_collect.spare_data``                     +46.3     +52.6     192
``u_regs.commits``                           +53.7     +106.9    64
``u_lane0/scan_in``                          +62.0     +71.4     16
============================================ ========= ========= ======

The inputs, before and after the trim:

============== ================ ================ ============ ============
Input          Setup SS, run 33 Setup SS, run 36 Hold FF, 33  Hold FF, 36
============== ================ ================ ============ ============
``cand_valid`` +38.0 ps         +69.4 ps         +21.6 ps     +18.2 ps
``cand_data``  +1.8 ps          +30.6 ps         +8.5 ps      +13.3 ps
``res_ready``  +16.8 ps         +46.5 ps         +37.3 ps     +24.8 ps
``cmt_valid``  +19.3 ps         +30.1 ps         +10.8 ps     +14.8 ps
``cmt_data``   +9.4 ps          +41.5 ps         +24.4 ps     +10.0 ps
============== ================ ================ ============ ============

Each ``cmt_data`` bit into ``u_commit.data_q`` has delay cells of its own,
behind the gate that selects it with ``cmt_valid``, and the trim sized each
to its path, so the commit inputs no longer carry ``cmt_valid``'s need. Only
``u_commit.west_q`` and ``east_q`` take ``cmt_valid`` and ``cmt_data[2]``
through one gate, whose delay cells both inputs share because they pad the
register's own data pin. ``cmt_data[2]`` keeps +10.0 ps at FF there in the
flow, below the 16 ps aim, because the ECO pads no endpoint with less than
100 ps of setup room. Flat timing reads it at +2.5 ps.

Clock tree
~~~~~~~~~~

============================================ ================ ================
Figure                                       Run 36, SS       Run 36, FF
============================================ ================ ================
Block mean ``clk`` arrival                   609.7 ps         427.7 ps
Release 1.2's mean (run 30)                  600.2 ps         422.5 ps
Skew across the hierarchy (limit 120 ps)     55.3 ps          47.7 ps
Port registers from the mean (limit 41.65)   25.5 ps          14.6 ps
============================================ ================ ================

The top's tree is the trunk (six SLVT BUFx16f, about 230 ps routed at SS)
and the builder's tree from the tap, 7 to 19 levels deep (lane pins at 205.3
ps, the top's registers up to 437.8 ps in the tree step's estimate). Each
lane's own tree is 7 to 8 levels. The block's mean arrival is 9.5 ps later
at SS than release 1.2's, so it was not brought down. The lanes at the ends
are about 505 um from the tap, and the builder reaches their pins through 7
buffers of mixed drive spaced 60 to 110 um, where a chain of BUFx16f at
150 um would take three or four. A hand-built branch to the eight lane pins,
with the top's registers balanced to it, is the next step for the arrival.
The run-to-run spread of the builder's result was about 25 ps (604.7 ps in
run 35, 628.3 ps on a layout between runs 35 and 36 that differed only in
the route step's repair).

Threshold
~~~~~~~~~

The swap keeps 20 ps in the lane and 51 ps at the top (90.4 ps on cells that
drive outputs) where no floor applies, and every cell of the lane lies under
the spare grid, so the lane's cells keep 61 to 84 ps. The SLVT share at
routing is 8.3% of the lane's cells, 6.1% of the top's own and 8.2% of all
levels (``make check-final``), against 35%. The top's 51 ps came from
release 1.0, where the flow read the top up to 41.0 ps better than
sign-off. On run 36 the two agree within 0.3 ps on the top's worst path
(+30.0 ps in the flow, +30.3 ps in sign-off) and the lane's flow reads
14.4 ps worse than sign-off (+4.5 against +18.9 ps), so both margins hold
more than the paths need. They were left as they were, because the floors
bind nearly every swapped cell and the power goals hold with room.

The only RTL change of release 1.3 is the folded read-clear decode in the
counters' clear (class ``u_regs.results`` and its neighbours), at +41.3 ps
in run 36's flow timing and +103.4 ps at the register file's tenth
percentile, so it needed no timing change.

Spare reach at 833 ps
~~~~~~~~~~~~~~~~~~~~~

``flow/spare_reach.tcl`` on run 36's routed layouts. The reach is what is
left of a region's tenth-percentile register slack after 45 ps for two gate
levels, over 3 ps/um (1.5 ps/um each way), and a region whose reach is below
half its pitch is listed with its register groups under the floor. There a
late fix must bring its own timing fix.

=========== ======= ========== ======== ========= ==================
Region      p10 ps  Reach um   Pitch/2  Floor ps  Verdict
=========== ======= ========== ======== ========= ==================
Lane SW     +87.8   14.3       9.4      73.3      reach kept
Lane S      +41.0   0.0        7.8      68.4      below half-pitch
Lane SE     +115.4  23.5       12.8     83.5      reach kept
Lane W      +44.2   0.0        5.3      61.0      below half-pitch
Lane centre +42.7   0.0        6.8      65.2      below half-pitch
Lane E      +107.3  20.8       10.2     75.8      reach kept
Lane NW     +47.1   0.7        7.5      67.5      below half-pitch
Lane N      +62.0   5.7        8.2      69.6      below half-pitch
Lane NE     +110.2  21.7       11.0     78.0      reach kept
Top north   +44.2   0.0        21.6     109.7     below half-pitch
Top south   +53.8   2.9        16.1     93.2      below half-pitch
Top regs    +109.9  21.6       3.0      54.0      reach kept
=========== ======= ========== ======== ========= ==================

The register groups under the floor are the coder copies' context registers
(``g_context[*].value``, in the lane's centre, south and north), the
probability tables (``lps_table``, west), the hold bank's index
(``entry_info``, north and north-west) and ``record_bins`` (west) in the
lane, and at the top the dispatcher's head register (north band), the
commit register and the collector's stages (south band). The register
file's counters keep their reach.

Power
~~~~~

Sign-off's ``power`` on the workload at SS, and ``flow/power_periods.py`` on
the same run's cell table for the power that the same layout would draw at
952 ps: dynamic energy per cycle over 0.952 ns, plus leakage, which does not
scale with the clock.

==================== ================= ================= ==================
Level                At 833 ps         Energy a cycle    At 952 ps, same
                                                         layout
==================== ================= ================= ==================
Lane logic           5.87 mW           4.887 pJ (6.664)  5.25 mW
Top logic            4.40 mW           3.668 pJ (5.141)  3.89 mW
Block                137.27 mW         114.35 pJ         125.3 mW
                                       (134.23)
==================== ================= ================= ==================

Goals in parentheses. A lane's logic splits into 4.93 mW dynamic and
0.94 mW leakage at 833 ps, the top's into 4.14 and 0.26 mW. The block at
952 ps counts each lane's SRAMs with their view's energy over 0.952 ns, the
2.0 mW each that the specification takes, and their leakage. Release 1.2
drew 5.24, 3.88 and 125.36 mW at 952 ps, so the layout at 833 ps spends the
same energy a cycle within about 1%.

Whole sign-off runs
~~~~~~~~~~~~~~~~~~~

On run 36's layouts, in the working build with ``--record``:

* Lane, in its default folder: SIGNOFF PASS, 28 checks (setup +18.9 ps,
  hold +2.50 ps, mutants 26 of 30 and 14 of 20, coverage 98.8% of lines
  and 98.2% of branches, IR 0.47% and 0.50% of its 2.0% share).
* Base and refit, side by side on 7 cores each: every check passed but
  ``sdc``, which failed on ``scan_out[15]``:
  ``output_delay/func: scan_out[15]: [0, 0.3332] ns against the mean clock
  arrival at SS (min at most 0, max at least 2)``. The scan ports' budget
  had been written as 40% of the period, and ``scan_out[15]`` is timed on
  ``clk_reg``, whose period the share was taken of. Written as 0.3332 ns
  (commit a0aa7b4), ``--only sdc`` passed 23 of 23 items. The rest: setup
  +30.3 ps, hold +8.15 ps (base) and +7.42 ps (refit), port registers
  16.2 ps from the mean, mutants 30 of 30 and 18 of 20, IR 0.69% and 0.58%
  of the top's 1.0%, ``frozen`` on the refit with no change of logic or pin
  order.

Not run on these layouts: ``make signoff``'s own checks as a whole (flat
timing, check-final and the views ran by hand as above), and DRC beyond the
default window sample.
