Power recovery (release 1.1)
============================

Release 1.0 draws 156.2 mW at SS on the workload run: eight lanes at
18.69 mW and 6.71 mW in the top's own cells. Of a lane's 18.69 mW, 9.94 mW
are its two SRAMs (the stand-in view's energy on every edge plus the 2.0 mW
each that the specification takes), an estimate that this work leaves alone.
The goals in the limits are lane logic (``power_mw - macro_power_mw``) at
most 7.0 mW, top logic at most 5.4 mW and the whole block at most 141.0 mW,
all on the whole workload run as sign-off measures it.

Every figure below is sign-off's ``power`` check after the clock tree and
routing, on the final layout, and the tables come from
``flow/power_groups.py`` on that run's folder. A register's load share is the
toggle rate of its output over the clock rate, a lower bound on the share of
cycles in which its enable is high. Clock power is shared among the clock
pins below each tree cell.

Where the power went
--------------------

The lane's free-running registers had enables that synthesis built as
multiplexers, because the synthesis script barred clock gates. None of the
large groups loads a new value in more than 7% of the workload's cycles
(release 1.0, lane run in its default folder):

======================================  =====  ============  =====  ========  =====
Lane group                              Flops  Load, mean %  Gated  Reg. mW   Clock
======================================  =====  ============  =====  ========  =====
``u_fork.entry_info``                     920          0.13  no        1.010  0.482
``u_copy[*].u_coder.g_context[*]``       3072          0.52  yes       0.282  0.990
``u_spine.fwd_data``                      384          2.87  no        0.472  0.210
``u_copy[*].u_coder.bin_ctx``             340          1.26  no        0.415  0.190
``u_fork.u_hold`` slots                  6144          0.19  yes       0.262  0.254
``u_fork.init_word``                      256          0.36  no        0.288  0.195
``u_copy[*].u_coder.lps_table``           256          5.40  no        0.299  0.129
``u_fork.record_counts``                  256          0.07  no        0.281  0.130
======================================  =====  ============  =====  ========  =====

At the top, the dispatcher's two data stages hold 768 of the 1,338 flops.
The head register loads in 48% of the cycles, because it takes the candidate
port's data in every idle cycle, and the spare register never loads in this
workload:

=============================  =====  ============  ========  =====
Top group                      Flops  Load, mean %  Reg. mW   Clock
=============================  =====  ============  ========  =====
``u_dispatch.head_data``         384         48.03     0.735  0.337
``u_dispatch.spare_data``        384          0.00     0.438  0.339
``u_collect.out_data``            96          4.28     0.110  0.089
``u_collect.spare_data``          96          0.00     0.106  0.091
=============================  =====  ============  ========  =====

The first plan did not narrow the head register's enable, because a mutant
that sticks the narrower term at 1 changes nothing that the locked
testbench can see. The second plan for the top took that edit (see below).

Steps
-----

Each row is one step, judged on the routed layout in an own ``--out`` folder
(``--only power,slack`` or more), except where a whole run is named.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Logic mW
     - Setup, hold (ps)
     - Result
   * - Release 1.0 (run 18)
     - lane
     - 8.751
     - +22.2, +0.47
     - registers 4.269, clock 3.060, logic 0.824 mW
   * - Clock gates on the RTL's enables by synthesis (ICGx2, groups of four
       bits or more), test inputs on ``scan_en``
     - lane
     - 6.33
     - +41.7, +0.79
     - sequential power 4.27 to 1.84 mW; 200 gates for 2,495 bits
   * - Plus the RVT swap after routing (20 ps kept) and the hold ECO aimed at
       2 ps
     - lane
     - 5.697
     - +22.1, +1.0
     - 27,828 cells at RVT; leakage 1.43 to 1.15 mW (SRAMs included); mean
       clock arrival 206.0 ps SS, 133.9 ps FF
   * - Release 1.0 (run 18)
     - top
     - 6.707
     - +24.4, +8.7
     - registers 1.774, clock 1.481, spine repeaters 1.505, hold cells 0.558
   * - Attempt 1: inferred gates and the dispatcher's spare register behind
       32 wrapper gates of 12 bits, RVT swap keeping 20 ps
     - top
     - 6.610
     - met in the flow; port registers up to +72.8 ps from the mean (flat)
     - registers 1.77 to 1.28 mW, but the tree built net by net from the
       trunk leaves gated branches unbalanced, and hold cells on the input
       paths rose from 0.558 to 1.151 mW; not taken
   * - Attempt 2: no gates, hold mended with delay cells alone, RVT swap
       keeping 20 ps
     - top
     - 6.086
     - +2.6, +8.9; flat -18.3
     - hold cells 1.151 to 0.436 mW, but the delay cells' slow-corner delay
       took the input paths' setup, and flat timing failed
   * - Attempt 3: as 2, hold repair keeping 35 ps of setup
     - top
     - 5.993
     - -3.4 (sign-off)
     - setup missed; not taken
   * - Candidate: release 1.0's top flow with the RVT swap (40 ps kept),
       untimed cells left alone (whole run)
     - top
     - 6.384
     - +0.1, +8.7; flat -0.26
     - SIGNOFF OPEN on the power goal alone; registers 1.711, clock 1.588,
       repeaters 1.362, hold cells 0.523 mW
   * - Candidate lane (whole run, ``--record``)
     - lane
     - 5.717
     - +22.1, +1.0
     - SIGNOFF PASS; the swap no longer touches untimed cells, after the
       top's first whole run found 38 ``scan_en`` pins over the slew limit
       (0.359 ns against 0.32 ns) behind RVT buffers

The lane meets its goal with 1.3 mW to spare. Sequential power fell from
4.27 to 1.59 mW: 200 inferred gates hold 2,495 bits, and the gated groups
now draw a few percent of their former register power. The tree itself
shrank less (2.90 to 2.51 mW), because every gated flop is still a sink of
the tree behind its gate. The RVT swap moved 27,578 of the lane's 41,650
candidate cells and took leakage from 1.43 to 1.16 mW, SRAMs included.

In the first plan the top missed its goal. Of its 6.7 mW, the dispatcher's
head register and the spine repeaters that it drives take about 2.6 mW, and
both follow the candidate port's data in idle cycles. Gating the spare
register and the collector's stages saves about 0.5 mW of register power,
but in attempt 1 the gated port registers came up to 72.8 ps after the mean
clock arrival, past the 47.6 ps allowed, and the input hold cells doubled.
The record then put this down to the tree builder balancing each gate's
input rather than its flops. In the second plan the same builder balanced
the dispatcher's gated registers within 20 ps of the others, so that
explanation does not hold, and attempt 1's layout was not examined again.
Hold mended with delay cells alone saved 0.7 mW of hold buffers but took the
input paths' setup at SS. Connecting gates and lane pins to earlier tree
nets by script did not converge in the time given. The candidate keeps
release 1.0's top flow with the RVT swap.

Clock arrival
-------------

The lane's mean clock arrival moved from 198 to 206.0 ps at SS and from 130
to 133.9 ps at FF, within the 10 ps tolerance of the plan (the flat setup
margin of release 1.0). The candidate's block mean arrival moved from 699.0
to 779.4 ps at SS, and flat timing missed setup by 0.26 ps on one input
path. The record of the candidate blamed the lane's timing view for the
move. That was wrong, and the second plan below finds the cause.

Second plan for the top
-----------------------

Where the clock arrival went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's final top layout (run 18, its release checkout) and the
candidate's were timed from their own extraction at each corner, and the
clock path to every lane pin and top register was walked back to the
port (late arrival, in ps):

==============================  =======  =========  =======  =========
Point                           1.0, SS  Cand., SS  1.0, FF  Cand., FF
==============================  =======  =========  =======  =========
Trunk end (``clk_trunk_5``)       342.8      375.0    211.8      228.2
Lane ``clk`` pins, mean           540.2      624.5    353.1      402.1
``u_dispatch.head_data``, mean    742.2      835.6    479.5      541.9
``u_collect.out_data``, mean      737.8      824.5    484.6      532.4
==============================  =======  =========  =======  =========

Both layouts have the same six SLVT trunk buffers, but the router step's
repair took the trunk's 150 um nets for long wires and put LVT buffers into
them: four in release 1.0 and five in the candidate, about 35 ps each at SS,
which is 32.2 ps at the trunk's end. Below the trunk, the tree builder made
112 leaf clusters of at most 17 registers in the candidate, against 99 of at
most 21 in release 1.0, and three more levels (path depth 9 to 17 against 6
to 14; 208 SLVT tree buffers against 169), which is another 52.2 ps to the
lane pins. The lanes and the top's registers share both, so the skew did not
grow. The lane's own 8.0 ps comes on top.

The lane's timing view was measured at the same time. Its clock insertion
at SS with zero input slew is 166.9 ps early and 212.3 ps late. Its
registers' earliest arrival is 164.9 ps and its clock gates' earliest is
66.5 ps, so the view takes its insertion from the registers, as wanted, and
the lane view needed no change. The record of the candidate had that wrong.

The top's tree now keeps its trunk as built. After the tree is built the
flow marks the trunk's nets and buffers don't-touch, so later repair leaves
them alone, and it estimates the top's clock wires on M6 and M7, where they
are routed. The trunk's end came to 229.8 ps at SS and 171.0 ps at FF, and
the lane pins to 470.7 and 335.7 ps. The builder balanced the gated
registers against the rest: the dispatcher's 48 gates sit 20 to 22 ps ahead
of their registers, and ``head_data`` and ``spare_data`` land within 20 ps
of the other top registers.

From the trunk, the tree to the lane pins and the lane's own 206.0 ps, the
block's mean arrival should be about (229.8 + 240.9) / 1.05 + 206.0 =
654 ps at SS, the late figures taken back to nominal. Flat timing measured
634.9 ps, because the lanes' registers sit about 187 ps behind the lane pin
in place, against 206.0 ps in the lane's own run, whose ``clk`` port has a
BUFx2 driving cell. Against release 1.0 (699.0 ps SS, 458.2 ps FF) the block
is now 64.1 ps earlier at SS and 15.8 ps earlier at FF (442.4 ps), an
interface change that ``doc/integration.rst`` states.

Input hold and the threshold swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's budget counts from a register near the mean arrival, and the
timer gives that reference register no common-path credit with the
capturing one. The outside register therefore shares none of the tree, and
an input's hold need at FF is about 10% of the insertion delay (5% OCV each
way on about 445 ps), plus the 8 ps uncertainty, the capturing register's
distance from the reference and the flop's hold time of about 5 ps. The need
below is the data delay that hold asks for from the port, read on run 25's
layout at FF, beside sign-off's hold at FF and setup at SS (ps):

==============  ======  =================  =============  ==============
Inputs          Budget  Need at FF (flow)  Hold at FF     Setup at SS
==============  ======  =================  =============  ==============
``cand_valid``  430     36.1               +24.8          +67.6
``cand_data``   430     81.0               +8.9           +51.2
``cmt_valid``   500     64.2               +30.3          +44.4
``cmt_data``    500     64.4               +42.7 (flow)   +41.1
``res_ready``   380     51.9               +48.0          +54.0
``scan_in``     381     9.8                +22.1          +102.3
==============  ======  =================  =============  ==============

The repair aims 7 ps past the need: 1.8 ps for the refit's shorter south
nets and 5.8 ps, the most by which the flow's extraction read hold better
than sign-off on the same layout (400 endpoints compared). The clock tree
step no longer mends hold at the top, because its estimate prices the
trunk's nets as signal wires and puts the trunk's end at 438 ps at SS; in
run 23 that repair had left the candidate inputs 28 ps of hold slack. The
commit inputs still carry more than their need (+42.7 ps at FF in the
flow), because their delay cells sit in front of the ``u_commit.data_q``
flops, whose D pins also end the ``cmt_valid`` paths.

The swap's margin comes from the same comparison at SS on 300 endpoints.
The flow read setup up to 41.0 ps better than sign-off, on paths from the
lanes' timing views and on scan links, and 2.0 ps worse on average. The top
therefore keeps 51 ps in the flow, 10 ps in sign-off. Its outputs lost 39.4
ps of common-path credit in flat timing and 38.4 ps under the hand-off
constraints at ``scan_out[8]``, where the reference register is a lane's or
none, so the 924 cells that drive outputs keep 90.4 ps. Every top step now
also reads its constraints again once its parasitics stand, so that the
reference register is picked with wires as in sign-off.

Steps of the second plan
~~~~~~~~~~~~~~~~~~~~~~~~

Each row is judged on the routed layout with ``--only power,slack`` in an
own folder, ``make flat-timing`` and the hand-off check, after the lane's
whole run in its default folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top logic mW
     - Sign-off setup, hold (ps)
     - Flat setup, hold (ps); hand-off
   * - 23
     - Head register loads only with a kept beat, both data registers behind
       48 wrapper gates; trunk held against repair, clock wires estimated on
       M6 and M7
     - 3.905
     - +20.95, +8.74
     - +5.63 (``scan_out[8]``), +2.32; hand-off +6.54; block mean 636.4 ps
       SS, 443.5 ps FF
   * - 24
     - Hold mended on the global routes aiming 7 ps; swap keeps 51 ps and
       90.4 ps at outputs (not committed alone)
     - 3.896
     - +45.94, +9.06
     - +12.36 (lanes; top +40.06), +2.32; hand-off +43.9
   * - 25
     - Constraints read again once parasitics stand
     - 3.836
     - +41.13, +7.33
     - +12.36 (lanes; top +32.43), +2.32; hand-off +38.1 base, +40.4
       refit; block mean 634.9 ps SS, 442.4 ps FF

Run 23 already met the power goal: the head register's share of loading
cycles fell from 48.03% to 5.74% (the bits that toggle), its register power
from 0.735 to 0.187 mW and the spare register's from 0.438 to 0.096 mW. The
spine repeaters that follow the head register fell from 1.362 to 0.428 mW,
and the trunk's LVT buffers went with the held trunk. Its flat setup of
+5.63 ps and hand-off slack of +6.54 ps were short of the 10 ps asked for,
which runs 24 and 25 mended with the swap's margins.

The block figures of runs 23 to 25 count each lane at the candidate's
15.658 mW. The whole runs with ``--record`` on run 25's layout, the lane's
first in its default folder, read the lane at 15.367 mW:

::

    SIGNOFF PASS cabac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS afyon_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS afyon_cabac-refit: 30 passed; not applicable: antenna, rebuilt, faults, record

with lane logic 5.426 mW, top logic 3.837 mW (refit 3.837 mW), block
126.77 mW, top setup +41.1 ps (refit +43.5 ps) and hold +7.3 ps, static
drop 0.64% on the top's VDD and 0.51% in the lane, and the port registers
within 14.6 ps of the mean arrival.

Full load
---------

The window from 634.0 to 1,599.4 ns, in which all eight lanes are loaded
(``signoff/*.fullload.toml``), draws far more than the whole run, and the
gates save less there because the gated groups load more often. The top
counts each lane at its whole-run power in that configuration, so the
block's full-load figure is the top's own logic in the window plus eight
times the lane's window power.

==========================  ===========  =============  ===========  ======
Figure                      Release 1.0  1.1 candidate  Release 1.1  Saving
==========================  ===========  =============  ===========  ======
Lane logic, whole run       8.751 mW     5.717 mW       5.426 mW     38%
Lane logic, full load       13.619 mW    10.581 mW      10.488 mW    23%
Lane, full load             23.674 mW    20.642 mW      20.549 mW    13%
Top logic, whole run        6.707 mW     6.384 mW       3.837 mW     43%
Top logic, full load        7.430 mW     7.113 mW       5.869 mW     21%
Block, whole run            156.2 mW     131.7 mW       126.8 mW     19%
Block, full load            196.8 mW     172.3 mW       170.3 mW     13%
==========================  ===========  =============  ===========  ======

Release 1.0's window figures are from its release checkout (commit 484f3ca),
the candidate's from its layout and release 1.1's from run 25's layout,
each with ``--only power`` in an own folder. Release 1.1's lane has the
candidate's layout, but its power fell from 15.658 to 15.367 mW on the
whole run, because its spine inputs now follow the head register, which no
longer loads in idle cycles. The lane's window power comes from ``u_lane3``
alone, like its whole run, and no other lane's activity was checked.
