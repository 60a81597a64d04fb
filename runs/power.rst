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

The head register's enable cannot be narrowed to valid beats: a mutant that
sticks the narrower term at 1 changes nothing that the locked testbench can
see, so that edit is not taken.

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

The top misses its goal. Of its 6.7 mW, the dispatcher's head register and
the spine repeaters that it drives take about 2.6 mW, and both follow the
candidate port's data in idle cycles. Gating the spare register and the
collector's stages saves about 0.5 mW of register power, but the top's tree
is built net by net from the hand-placed trunk, and the tree builder then
balances each gate's input, not its flops: the gated port registers came up
to 72.8 ps after the mean clock arrival, past the 47.6 ps allowed, and the
input hold cells doubled. Hold mended with delay cells alone saved 0.7 mW of
hold buffers but took the input paths' setup at SS. Connecting gates and
lane pins to earlier tree nets by script did not converge in the time
given. The candidate keeps release 1.0's top flow with the RVT swap.

Clock arrival
-------------

The lane's mean clock arrival moved from 198 to 206.0 ps at SS and from 130
to 133.9 ps at FF, within the 10 ps tolerance of the plan (the flat setup
margin of release 1.0). The lane's timing view now counts its 336 clock
gates as clock sinks 131 ps before its last register, so the top's tree
builder reads a shorter insertion delay than the registers see. The top's
tree was rebuilt after each lane change, and the block's mean arrival moved
from 699.0 to 779.4 ps at SS (``doc/integration.rst``). Flat timing then
misses setup by 0.26 ps on one input path (``signoff/pending``).

Full load
---------

The window from 634.0 to 1,599.4 ns, in which all eight lanes are loaded
(``signoff/*.fullload.toml``), draws far more than the whole run, and the
gates save less there because the gated groups load more often. The top
counts each lane at its whole-run power in that configuration, so the
block's full-load figure is the top's own logic in the window plus eight
times the lane's window power.

==========================  ===========  =============  ======
Figure                      Release 1.0  1.1 candidate  Saving
==========================  ===========  =============  ======
Lane logic, whole run       8.751 mW     5.717 mW       35%
Lane logic, full load       13.619 mW    10.581 mW      22%
Lane, full load             23.674 mW    20.642 mW      13%
Top logic, whole run        6.707 mW     6.384 mW       5%
Top logic, full load        7.430 mW     7.113 mW       4%
Block, whole run            156.2 mW     131.7 mW       16%
Block, full load            196.8 mW     172.3 mW       12%
==========================  ===========  =============  ======

Release 1.0's window figures are from its release checkout (commit 484f3ca)
and the candidate's from its layout, each with ``--only power`` in an own
folder. The lane's window power comes from ``u_lane3`` alone, like its whole
run, and no other lane's activity was checked.
