Sizing the lane
===============

The lane's ``COPIES`` parameter is set once, at the first synthesis, to the
value in its range that brings the whole block nearest 280,000 cells. Each
value was synthesized at full size with the project's synthesis script at
the slow corner (commit c9bac41). The top's own cells come from its
synthesis at the same commit, 6,557 cells.

======== ============ ========== ============= ================= ===============
COPIES   Lane cells   Lane flops Lane area um2 Block cells (8x)  From 280,000
======== ============ ========== ============= ================= ===============
2        31,704       11,463     8,141         260,189           −19,811
3        40,021       15,502     9,768         326,725           +46,725
4        36,980       12,473     8,792         302,397           +22,397
5        55,857       23,580     13,045        453,413           +173,413
======== ============ ========== ============= ================= ===============

Three copies cost more than four, because every value other than 4 needs
four hold slots (one kept beat and one beat being coded, each spread over two
batches) and a snapshot of the beat's start set.

``COPIES`` = 4 was chosen. Two copies come about 2,600 cells nearer the
estimate, a difference of 1% of the block, which the top's synthesis options
alone move by about 1,500 cells. With two copies every beat takes two batches, so
a beat's counts come 24 + 2h cycles after it is taken (30 at lanes 0 and 7),
against the specification's limit of 21 cycles, and a lane codes half as many
candidates in each 12-cycle batch. Four copies meet both the limit and the
planned rate, and are the specification's planned value.

The figures for 2, 3 and 5 come from synthesis runs in a scratch copy of the
RTL with the default changed, and are not kept in the build.
