Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first runs (lane at
commit 2c78696, top at the same RTL) fell short at the lane.

========= ================= ================= =================
Level     Draw              First run         After the bench changes
========= ================= ================= =================
lane      all modules       23 of 30          26 of 30
lane      control           12 of 20          14 of 20
top       all modules       27 of 30          30 of 30
top       control           16 of 20          17 of 20
========= ================= ================= =================

The testbench gained a run (``contexts``) that trains committed sets until
one context sits just below a step of its probability and then reads it
back, so that an error in a low bit of a state changes a count. The
back-pressure run now fills every result record of the centre lanes and
bounds how long a lane's result waits on the return spine, and the commit and
forwarding runs cover all eight lanes. No RTL changed.

Survivors left, and why no test catches them:

* ``u_spine.in_data[8]`` held at 0: bit 8 of a count. No count can reach
  256, because a candidate has at most 152 bypass bins and 17 context-coded
  bins of at most six doublings each.
* Clock gates and registers of reserved contexts (10, 27, 29), and bit 5 of
  the fork's read address after its increment, which only misreads word 2 of
  both SRAMs, where only reserved contexts lie. No bin codes those contexts
  and no port shows them.
* A hold slot's write flags without reset: they are read only while their
  slot is busy, and taking a slot clears them.
* A fresh fork that also reads the SRAM: it delays a queued write by a cycle,
  which always ends before any batch needs its slot.
* A lane passing its own commit outwards: the outer lanes ignore a commit for
  another lane.
* Batch limits that only matter when a slot holds two beats or a batch takes
  fewer than four candidates, which ``COPIES`` = 4 never does.
* ``move_late`` held at 0 at one lane: the next fork starts a cycle later,
  and the rate stays at 12 cycles a batch.

Note that the bench's ``instance`` setting only picks the lane whose activity
gives power. The mutated lane module replaces all eight lanes in the lane's
mutant check.

Dispatcher enables (release 1.1)
--------------------------------

The dispatcher's head register now loads only with a beat that it keeps,
and both of its data registers sit behind the clock-gate wrapper. The top's
mutant check ran right after that edit, with the default draw
(``--only lock,design,bench,mutants,coverage`` on commit c029353's RTL):

========= ================= ============ ===========
Level     Draw              Release 1.0  After edit
========= ================= ============ ===========
top       all modules       30 of 30     30 of 30
top       control           17 of 20     18 of 20
========= ================= ============ ===========

One control mutant fell on the new enables (``take & head_valid`` stuck at
1 in ``spare_load``) and was caught by the ``lanes`` run. No mutant was drawn
on ``head_load``, so the check said nothing about a survivor there. The two
survivors are in lane logic (``~cmt_match`` stuck at 1 in
``u_lane3.u_spine.cmt_pass`` and ``~move_late`` stuck at 0 in
``u_lane4.u_fork.copies_free``), and two control mutants were set aside by
rule as RAM-pin-only changes. Coverage passed in the same run.
