Afyon-CABAC specification
=========================

Afyon-CABAC returns the exact number of bits that CABAC would spend on each
inter candidate that the mode decision offers it. It is built on ASAP7 in two
levels: eight copies of one hardened lane partition (``cabac_lane``) in a row,
and a top level (``afyon_cabac``) that holds the shared logic. What is seen at
the ports and registers is given in the *Afyon-CABAC interface*.

Levels
------

=============== =============== =============== ========= =============
Level           Module          Instances       Metal     Planned cells
=============== =============== =============== ========= =============
Lane partition  ``cabac_lane``  ``u_lane0`` to  M1 to M5  33,500 each
                                ``u_lane7``
Top             ``afyon_cabac`` 1               M1 to M7  12,000 own
=============== =============== =============== ========= =============

The lane parameter ``COPIES`` (2 to 5, planned 4) is the number of coder
copies in a lane and the sizing parameter. The top instantiates the lanes
without a parameter override, so the value stands as the lane's default. It
is 4: the first synthesis gave 36,980 cells a lane and 6,557 for the top,
302,397 in all. Two copies would come 1% nearer the 280,000 of the estimate,
but miss the latency limit (see the sizing record under ``runs/``).

Two figures of the requirements leave room that the block fills as follows.
A context set holds 32 contexts, and the syntax elements that the binarizer
codes use 16 of VVC's. The other 16 are reserved: they are initialized,
forked, held and written back like the others, and no bin codes them. A
candidate has 88 bits, which hold VVC's four 18-bit MVDs only if each
reference list has at most eight active entries, so the block supports at
most eight (the *Afyon-CABAC interface*, "Beat layout").

Clocks, resets and modes
------------------------

============ =========== =========== ============ ==============================
Clock        Port        ``func``    ``shift``    Holds
============ =========== =========== ============ ==============================
``clk``      ``clk``     0.833 ns    10 ns        lanes, dispatcher, collector,
                                                  commit, register file
``clk_reg``  ``clk_reg`` 5.0 ns      10 ns        register port front end
============ =========== =========== ============ ==============================

The clocks are asynchronous in ``func``. Uncertainty is 29 ps for setup and
8 ps for hold in both modes, and timing is signed off at SS (0.63 V, 100 C)
and FF (0.77 V, 0 C) with 5% OCV. Every crossing and asynchronous input is
bounded by ``set_max_delay`` of at most one core period, 0.833 ns.

Release 1.3 is the 1.2 GHz speed grade (833 ps, 9,800 cycles per CTU at the
8K60 CTU rate). Releases up to 1.2 ran ``clk`` at 1.05 GHz (952 ps), and the
figures of those releases in ``runs/`` are at that period.

``shift`` mode has ``scan_en`` at 1 and both clocks at 100 MHz from the
tester, in phase and timed together. Every flip-flop is a scan flip-flop, and
every clock gate is an ICG whose test enable is ``scan_en``.

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg`` domain.
Each is synchronized in its own domain by a two-stage reset synchronizer, and
the logic behind it uses synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous reset. The lanes take the synchronized core reset through
one register stage in each lane.

Top level
---------

The dispatcher (``u_dispatch``) has a two-entry skid buffer on the candidate
port, decodes the lane from the tag, keeps two credits for each lane's input
queue and drives the forward spine roots of lanes 3 and 4. A beat for lanes 0
to 3 goes west, one for lanes 4 to 7 east. A beat whose lane has no credit
holds the port. Each lane returns a credit pulse when a beat leaves its input
queue.

The skid buffer's two data registers load only with a beat that they keep.
The head register loads when it is empty or its beat leaves, and either the
spare register holds a beat or the port delivers one (``cand_valid`` and
``cand_ready`` both high); it then takes the spare's beat if there is one,
else the port's. The spare register loads when the port delivers a beat that
the head register cannot take. Each data register sits behind 24 clock
gates of 16 bits, whose test enable is ``scan_en``. While the head register
is empty, the spine roots hold its last beat, which no lane takes because
the valid bits are low.

The collector (``u_collect``) merges the return spines of lanes 3 and 4 round
robin into a two-entry output stage. ``res_ready`` drives that stage's load
enable directly, so a result moves on in the cycle it is taken.

The commit register (``u_commit``) registers the commit port and drives the
commit spine root of the half that holds the commit's lane.

The register file (``u_regs``) holds the registers of the interface in the
``clk`` domain. The register port front end (``u_reg_cdc``) runs on
``clk_reg`` and crosses into ``clk`` with a four-phase request and
acknowledge, each level through a two-stage synchronizer. The address, write
data and read data cross as held data, qualified by those levels.

Lane partition
--------------

Ports
~~~~~

=================== ===== ===== ==================================================
Port                Dir   Width Description
=================== ===== ===== ==================================================
``clk``             in    1     core clock
``rst_n``           in    1     synchronized core reset from the top, registered
                                once in the lane
``lane_id``         in    3     strap, tied at the top
``fwd_in_valid``    in    1     forward spine from the centre side
``fwd_in_data``     in    384   the beat
``fwd_out_valid``   out   1     forward spine to the outer neighbour
``fwd_out_data``    out   384   from the lane's forward register
``credit``          out   1     one-cycle pulse when a beat leaves the input queue
``ret_in_valid``    in    1     return spine from the outer neighbour
``ret_in_data``     in    96    a result
``ret_in_ready``    out   1     from the return skid buffer's register
``ret_out_valid``   out   1     return spine towards the centre
``ret_out_data``    out   96    from the return skid buffer
``ret_out_ready``   in    1     from the inner neighbour or the collector
``cmt_in_valid``    in    1     commit spine from the centre side
``cmt_in_data``     in    24    the commit
``cmt_out_valid``   out   1     commit spine to the outer neighbour
``cmt_out_data``    out   24    from the lane's commit register
``release_all``     in    1     one-cycle pulse from the ``RELEASE`` register
``hold_used``       out   3     held batches, for ``STATUS``
``cmt_dropped``     out   1     one-cycle pulse for each dropped commit
``scan_en``         in    1     scan shift enable
``scan_in``         in    16    segment inputs of the 16 chains
``scan_out``        out   16    segment outputs, 0 before stitching
=================== ===== ===== ==================================================

Every output comes from a flip-flop, and every input goes to flip-flops
through at most a few gates (``ret_out_ready`` into the skid buffer's
control), so one lane hop is one cycle.

Units
~~~~~

================= ================== ===========================================
Instance          Module             Job
================= ================== ===========================================
``u_spine``       ``cabac_spine``    forward, return and commit registers,
                                     lane match, return skid buffer
``u_bin0``..``3`` ``cabac_binarize`` one candidate each: up to 17 context-coded
                                     bins and the bypass bin count
``u_init``        ``cabac_init``     initial context set for a QP and init type
``u_copy0``..     ``cabac_coder``    32 contexts, range and count; one bin per
                                     cycle
``u_store``       ``cabac_store``    two ``cabac_sram`` around
                                     ``fakeram_256x128``
``u_fork``        ``cabac_fork``     candidate queue, batches, fork loads, hold
                                     bank, commit queue, forwarding, SRAM
                                     arbiter, results
================= ================== ===========================================

Memories
~~~~~~~~

Each lane holds two ``fakeram_256x128`` (16.72 by 84 um, every pin on the left
edge on M4, one Liberty view at TT, clock to output 218 ps, setup and hold
50 ps). SRAM A holds contexts 0 to 15 and SRAM B contexts 16 to 31 of every
set. Set s takes words 3s to 3s + 2 in both, where s = {depth, slot}, so 192 of
256 words are used. Word w of a half is bits ``[128w+127:128w]`` of that half's
384 bits (context i of the half in bits ``[24i+23:24i]``). The typical-only
view takes a 10% derate, and every figure that rests on it is an estimate.
The project's own simulation model of the macro replaces the word on a write,
because the platform's model ORs each write into the old word.

Contexts 0 to 4 (skip flag, merge flag, merge index) lie whole in word 0 of
SRAM A, so the first two bins of every candidate need only word 0, and the
third bin words 0 and 1.

Coder copy
~~~~~~~~~~

A copy holds 32 contexts of 24 bits, a 9-bit range and a 16-bit count. Time
is counted from edge E0, at which word 0 is loaded into every copy of a batch
and each copy with a candidate takes that candidate's bin list:

================= ==============================================================
Edge              Event
================= ==============================================================
E0                word 0 loaded; range 510, count = bypass bins
E0 + 1            word 1 loaded; bin 0's context updated, its LPS table held
E0 + 2            word 2 loaded; bin 0 coded; bin 1's context updated
E0 + 1 + k        bin k − 1 coded; bin k's context updated, its table held
================= ==============================================================

Because the bin values are known when the batch starts, the context states
never depend on the range. The copy therefore runs its probability stage one
cycle ahead of the range loop: it reads the context of the next bin, writes
its update and registers the eight LPS values for the eight possible values of
``range[7:5]``, with a flag for whether the bin is the MPS. The range loop is
then an 8:1 choice from that table, the MPS subtraction or the LPS
renormalization, and the count addition. The range is kept as range − 256.
The first bin's context (a skip flag context) lies in word 0, and the
contexts of the second bin lie in words 0 and 1, which is why the context
layout above is part of the timing plan.

A copy signals done once its last bin is coded, and not before word 2 is
loaded, and then holds its state and count. A batch lasts as long as its
longest candidate. The context registers of each context sit behind their own
clock gate, enabled by a word load that touches the context or by a bin that
codes it. A load wins over a bin update of the same context in one cycle,
which the fork order never produces.

Batches, hold bank and commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat for the lane enters the candidate queue (two beats) with its
binarizer outputs registered. A batch forks one set and takes up to
``COPIES`` queued candidates of that set, in order; it takes candidates of the
next queued beat only if that beat has the same set and neither beat starts
fresh. With ``COPIES`` = 4 a batch is one beat. A beat leaves the input queue,
and the lane sends a credit, when its last candidate has been forked.

A fork reads words 0, 1 and 2 of the set from both SRAMs in three consecutive
cycles, and the copies load them one edge later. For a fresh beat the
copies load the initial set from ``u_init`` instead. A fork whose set has a
commit queued or being written takes all three words from the latest such
commit's held state instead. The source is chosen once, when the fork starts,
from the commit queue and the commit that the lane is matching in that cycle.

A batch whose copies are all done moves all copies' states into a free slot
of the hold bank in one cycle, and the copies can load the next fork at the
same edge. If no slot is free, the batch waits in the copies and the next fork
waits for the copies. The hold bank has two slots when ``COPIES`` is 4 and four
otherwise, so that one kept beat and one beat being coded always fit. A beat's
result enters the return spine once all its counts are done and all its
batches are held.

A commit is matched by tag against the held beats in the cycle after it
reaches the lane's commit register. A commit with a winner queues a write of
that copy's 768 bits to set {depth, tag slot}, three words on both SRAMs. A
release queues nothing. A commit that matches no held beat, or whose winner
is in none of the held batches that it matches, is dropped and pulses
``cmt_dropped``. A slot is freed once every beat with a candidate in it has
had its commit or release and its queued writes are done.

Fork reads have priority over commit writes on the SRAM port. A write takes
the free cycles one word at a time, and its data stays in the hold slot until
its last word is written, so a fork for that set meanwhile takes the held data
instead. Commits never wait for forks to complete beyond those three cycles,
so a lane cannot stall on its own hold bank. A core reset empties the write
queue but lets a write whose first word has been written finish its other
words, so no set is left part old and part new. No fork runs in reset, so
the write ends within three cycles, well inside the reset's minimum length.

With ``COPIES`` other than 4 a beat can span two batches. The fork then keeps
the beat's starting set in a snapshot register, and the later batch loads
from it, so both halves of a beat code from the same set. A following beat
joins such a batch only if no write to that set was matched since the
snapshot. The lane keeps up to four result records, and a fork waits while
all four are in use. The ``RELEASE`` register releases the batches that are
held at that edge. With ``COPIES`` other than 4, a beat whose other batch is
still in the copies keeps that batch, and a later commit of the beat is
written if its winner is there and dropped and counted if it was in the
released batch.

Pipeline, latency and rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a lane h hops from the centre (h = 0 for lanes 3 and 4, 3 for lanes 0 and
7), a beat of candidates with at most eight context-coded bins:

============= ==================================================================
Edge          Event
============= ==================================================================
0             beat taken into the dispatcher's skid buffer
1 + h         lane's forward register
2 + h         SRAMs sample word 0's address; binarizer outputs registered
3 + h = E0    word 0 loaded
4 + h, 5 + h  words 1 and 2 loaded
5 + h to      bins 1 to 8
12 + h
13 + h        batch held; result in the lane's return skid buffer
13 + 2h       return register of lane 3 or 4
14 + 2h       collector output register, ``res_valid`` high
============= ==================================================================

The worst lane gives 20 cycles against the limit of 21, as the testbench's
workload run measures (``FIGURE latency_cycles 20``). With ``COPIES`` at 2 or
3 every beat takes two batches, and the latency is 24 + 2h cycles, so only
``COPIES`` of 4 or 5 meet the limit. Each batch takes one cycle more for each
bin above eight of its own longest candidate. A copy is busy for
ten cycles a batch, and each SRAM for at most six cycles of twelve (three
reads and three writes).

Floorplan
---------

The block is a row of eight lanes, about 7 to 1. Candidates enter at the
north edge and results leave and commits enter at the south edge, so the
forward spine runs in a north band and the return and commit spines in a
south band. The dispatcher and the collector sit between ``u_lane3`` and
``u_lane4``, so no lane is more than three hops from the centre. Lanes 0 to 3
are mirrored (MY), so that every lane's inner side faces the centre and one
pin plan serves all eight.

The lane's core holds its synthesized cells after the scan swap, with taps,
(7,036 um2 for 36,978 cells) and its two SRAMs (2,809 um2) at 60%
utilization, which is 16,408 um2. Its width W and height H (die, with a
0.54 um inset to the core on each side) are chosen so that the top comes out
at 7 to 1:

* top width = 24 (west margin) + 8 W + 7 × 8.04 (channels) + 6 (east margin)
* top height = 20.25 (north band) + H + 16.2 (south band) + 8.64 (strip)

================================ ========================= ================
Item                             Value                     Limit or plan
================================ ========================= ================
Lane die                         135.864 × 122.850 um      about 128 × 114
Lane core utilization (set)      60%                       starts at 60%
Lane utilization, routed         65.9% (run 10)            at most 66%
Channel between lanes            8.04 um                   at most 12 um
Top die                          1,173.204 × 167.940 um    about 7 to 1
Aspect                           6.99 to 1
South strip for the refit        8.64 um (5.14%), no rows  5% of the height
================================ ========================= ================

The lane width is 2,516 placement sites, a count that keeps a pin on an M5
track when the lane is mirrored, and the channel of 8.04 um is the nearest
width to the planned 8 um that keeps every lane origin on that grid. The
strip is 32 whole rows, the first row count above 5% of the height. The
top's core starts above it, so it holds no rows and no cells, and the refit
cuts it off without touching a lane.

Inside a lane SRAM A stands at the west edge of the core with its pins
facing east (MY), and SRAM B at the east edge with its pins facing west (R0),
each with a halo of 2.16 um. The logic stands in one piece between them. The
plan had the pair back to back in the middle, pins facing out, but their M1
to M4 obstructions cover 84 um of the lane's 122.85 um height, the lane has
no horizontal layer above M4, and 1,686 nets between the two halves had 967
tracks through the strips above and below the pair, so global routing failed
(see the lane routing record under ``runs/``). The forward spine, the lane
match and the binarizers take the north strip, the return and commit stages
the south strip.

Pins
~~~~

In the lane's own frame, west is the inner side.

====== ============================================================================
Edge   Lane pins
====== ============================================================================
North  control pins (``credit``, ``hold_used``, ``cmt_dropped``, ``release_all``,
       ``rst_n``, ``lane_id``) at the inner end, ``fwd_in_*`` over the west part,
       ``clk`` in the middle, ``fwd_out_*`` over the east part
South  ``ret_out_*`` and ``cmt_in_*`` over the west part, ``scan_*`` in the
       middle, ``ret_in_*`` and ``cmt_out_*`` over the east part
====== ============================================================================

Bus bits ascend in the same direction on every edge, so spine wires between
neighbours never cross. Vertical pins are on M5 and horizontal ones on M4.

At the top, ``cand_*`` stand on the north edge, ``res_*`` and ``cmt_*`` on
the south edge, ``clk``, ``clk_reg``, the resets, ``reg_*``, ``scan_in`` and
``scan_en`` on the west edge at least 12 um above the south edge, and
``scan_out`` on the east edge.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every spine hop starts at a flip-flop in one lane (or in the top's centre
logic) and ends at a flip-flop in the next lane within one cycle. The pin plan
puts a lane's spine outputs on the far half of its edge from the neighbour's
inputs, so a hop's wire is up to 90 um (84 um on the forward spine, 69 um on
the return spine). Of the 833 ps, 29 ps go to setup uncertainty, 120 ps to
the skew between the partitions' clock trees and 40 ps to that wire, which
leaves 644 ps inside the two partitions. An output comes straight from a
flip-flop and keeps the 270 ps that it had at 952 ps, and an input, which may
pass the enable logic of a skid buffer or queue, gets the other 374 ps. The
budgets outside the lane's ports are therefore 430 ps on inputs
(833 − 29 − 374) and 534 ps on outputs (833 − 29 − 270). The straps, the
reset stage, the register file links and the scan segments take the same
budgets. In shift mode every lane port gets 4.0 ns.

The top's scan ports, which the specification budgets only in shift mode,
take 40% of the period (333.2 ps) in function mode, and the top's functional
ports take 4.0 ns in shift mode.

Clock plan
~~~~~~~~~~

``clk`` enters on the west edge and runs on an M6 and M7 trunk to the centre
of the die, where a balanced tree serves the eight lane clock pins (middle of
each lane's north edge) and the top's own registers. The trunk is six SLVT
buffers about 150 um apart, which later repair must leave as they are. Port
budgets count from the mean clock arrival at the registers, so the insertion
delay does not eat them, but the port registers must sit within 5% of the
period (41.65 ps) of that mean. The reference register of an input's budget
shares no clock path with the capturing one in the timer, so 5% OCV each way
on the whole insertion delay goes into every input's hold need at FF and
its setup at SS. A shorter tree is therefore worth margin at the ports.
Skew across the hierarchy, top and lane registers together, is at most
120 ps. ``clk_reg`` has its own small tree in the west margin.

Below the trunk, the tree builder balances the eight lane pins, each with
the lane's insertion delay from its timing view, against the top's own
registers, in clusters of up to 32 registers over 80 um. The lanes at the
ends are about 505 um from the tap. At 833 ps the block's mean arrival is
609.7 ps at SS and 427.7 ps at FF (``runs/speed_grade.rst``).

Power grid
~~~~~~~~~~

The lane has M1 and M2 followpins, M5 straps and its supply pins on M5, and
reaches its SRAMs' M4 pins from M5. The plan's M4 straps were not added,
because the lane's static drop passes at 0.47% of its 2.0% share without them
(sign-off's ``ir`` check, run 12). No message or result that would bar M4
straps was recorded. The top adds M6 and M7 straps over the lanes and
channels, joins the lanes' M5 pins from M6, and has its own supply pins on
M7. The static drop limit of 3% at SS (18.9 mV of 0.63 V) is shared as 2.0%
(12.6 mV) in a lane and 1.0% (6.3 mV) at the top, because the drops add. Each
SRAM is taken at 2.0 mW.

Clock gating and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the RTL's own gates, synthesis gates the clock of every lane register
group of four bits or more whose RTL already has an enable (2,495 bits behind
200 ICGs), and the flow ties each gate's test enable to ``scan_en``. At the
top, the dispatcher's 48 gates are the RTL's own, and the tree builder
balances the registers behind them against the rest of the tree. After
routing, cells with setup room at SS move from LVT to RVT and from SLVT to
LVT, in tiers of slack, keeping 20 ps in the lane, 51 ps at the top and
90.4 ps on the top's cells that drive outputs. Under the spare grid (see
"Spare cells") a swapped cell keeps at least the floor of its region, the
slack that a patch on a spare at half the region's pitch needs, which binds
every cell of the lane (61 to 84 ps) and the top's bands and register file
(54 to 110 ps). Clock-network cells and cells that no timed path passes keep
their threshold. The hold ECO follows and aims at 3 ps in the lane and 16 ps
at the top, where it also trims the delay cells behind each input port to
that need (``runs/speed_grade.rst``). The reasons and figures are in
``runs/power.rst`` and ``runs/speed_grade.rst``.

Scan
~~~~

There are 16 chains. Chain c enters at ``scan_in[c]`` on the west edge,
passes segment c of every lane from lane 0 to lane 7, then the top's share of
flip-flops, and leaves at ``scan_out[c]`` on the east edge. Every lane scan
pin therefore keeps the driver that the RTL gives it, and stitching rewires
only the top's ``scan_out`` ports. Every plain flip-flop is swapped for its
scan twin (SDFH) after the floorplan, and the chains are stitched by location
after global placement. The top's flip-flops are cut into stripes from west
to east, and each stripe ends on one of the eastmost flip-flops, because the
wire from a west stripe to the east edge misses the function-mode budget of
the ``scan_out`` ports. The order is kept in ``flow/scan/LEVEL.chains``,
which later layouts (the refit included) reuse while it names exactly the
netlist's flip-flops. No chain ends on a synchronizer's first stage. Chain 15
ends with its ``clk`` flip-flops, a lockup latch and the ``clk_reg``
flip-flops, in that order, so ``scan_in[15]`` is timed on ``clk`` and
``scan_out[15]`` on ``clk_reg``. Equivalence proofs hold ``scan_en`` at 0 and
leave the scan outputs out of the comparison.

Spare cells
~~~~~~~~~~~

Every level holds spare cells, so that a late fix can be made in metal once
the base layers are on mask. A cluster is one fixed set of twelve LVT cells
(1.341 um2): two INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, XOR2x1,
BUFx2, one scan flop (SDFHx1) and its own TIELOx1 and TIEHIx1. Every input,
the flop's clock included, is tied low by the cluster's tie cell and every
output is left open. The instances are named ``spare_NNN_KIND`` (for example
``spare_013_aoi21``), and scripts find them by that prefix.

The threshold is chosen at insertion, because the implant is a base layer
that a metal-only ECO can't change. LVT keeps a two-level patch near 45 ps at
SS with a light load, at a small fraction of SLVT's leakage. The threshold
swap leaves spares alone. They count in the cell totals, the SLVT share and
the power goals like every other cell.

The spares are added in the detailed placement step, after scan stitching and
before the clock tree, and legalized with the rest. Combinational spares and
ties are don't-touch. Spare flops are left free, because a don't-touch flop
stops the tree builder, and their tied clock keeps them out of the tree. They
stand on no scan chain, so the project's floorplan and scan checks leave
``spare_*`` out of their scan counts. A later ECO that uses a spare flop
joins its clock pin to the tree as a new sink, lists it under ``except`` in
that ECO's ``[frozen]`` table with the reason, and leaves it unscanned.

The spacing follows from a reach. A patch puts at least two gate levels in
front of a register (about 45 ps at SS for a small LVT spare), and its wire
runs to the spare and back at about 1.5 ps/um. The reach of a region is what
is left of its registers' own setup slack after those levels, over twice the
wire's delay per micron, taken at the slack that nine in ten of its registers
exceed. Each region is cut into equal cells no wider or taller than its
reach, with a cluster at the centre of each, so that no point is further from
a cluster than the reach, measured along the wires. A point that falls on an
SRAM or its halo moves sideways to the nearer free edge. The slack comes from
release 1.1's sign-off parasitics (run 27), as ``flow/spare_reach.tcl``
measures it on any routed layout.

====== =============== ================== ========== ========= =========
Level  Region          Registers          p10 slack  Reach     Clusters
====== =============== ================== ========== ========= =========
Lane   southwest       846                101.7 ps   18.9 um   9
Lane   south           2,181              91.9 ps    15.6 um   9
Lane   southeast       1,234              122.0 ps   25.7 um   4
Lane   west            698                77.2 ps    10.7 um   16
Lane   centre          2,230              85.5 ps    13.5 um   16
Lane   east            1,484              106.5 ps   20.5 um   9
Lane   northwest       903                90.1 ps    15.0 um   9
Lane   north           1,603              94.1 ps    16.4 um   9
Lane   northeast       1,103              110.9 ps   22.0 um   6
Top    north band      818                174.4 ps   43.1 um   12
Top    south band      520                141.3 ps   32.1 um   16
Top    register file   of the south band             6.0 um    24
Top    west margin     none                          32.1 um   5
====== =============== ================== ========== ========= =========

The lane's regions are three columns by three rows of its core. The top's
bands hold clusters over the extent of its own registers (north band x = 196
to 666 um, south band 151 to 643 um). The register file sits in the south
band below ``u_lane2`` (the counters at x = 311 to 346 um), not in the west
margin, because global placement puts it there next to the lanes' status
pins. It gets its own group of 24 clusters, which holds the read-clear patch
below twice over (two patches need 16 AOI21, 28 INV, 10 NOR2, 4 NAND2 and 2
OAI21). The west margin keeps a column of five clusters for the register
port's own logic.

================================ ================= ===================
Item                             Lane (each)       Top
================================ ================= ===================
Clusters                         87                57
Cells                            1,044             684
Area                             116.7 um2         76.4 um2
================================ ================= ===================

At 833 ps the grid and its area stay as they are, and the reach is derived
again from the routed layouts' own slack (``flow/spare_reach.tcl`` with
sign-off's SS parasitics, run 38). The threshold swap keeps each region's
floor, so it takes no region below half its pitch where a path's own slack
allows. The regions whose reach still falls below half the pitch are listed
with the register groups under their floor. A late fix that lands on these
registers must bring its own timing fix, such as a resized driver or a
shorter path to the spare.

=========== ========= ======== ======== ======== ===============================
Region      p10 slack Reach    Pitch/2  Floor    Register groups under the floor
=========== ========= ======== ======== ======== ===============================
Lane centre 59.2 ps   4.7 um   6.8 um   65.2 ps  coder context registers
                                                 (``g_context[*].value``),
                                                 ``init_word``
Lane NW     62.2 ps   5.7 um   7.5 um   67.5 ps  ``entry_info``
Lane S      61.0 ps   5.3 um   7.8 um   68.4 ps  coder context registers,
                                                 ``lps_table``, ``init_word``
Top north   59.4 ps   4.8 um   21.6 um  109.7 ps ``u_dispatch.head_data``,
                                                 ``spare_data``
Top south   49.3 ps   1.4 um   16.1 um  93.2 ps  ``u_commit.data_q``,
                                                 ``u_collect`` stages
=========== ========= ======== ======== ======== ===============================

The lane's other six regions and the top's register file keep their reach
(8.0 to 29.1 um against half-pitches of 3.0 to 12.8 um). The top's route
step repairs setup to the register file's floor, 54 ps.

Refit
-----

The refit gives the RD cost block the strip along the south edge. The RTL,
the netlists of both levels and the lanes' layout and views stay as they
are. The refit is an ECO on the base's routed top (``make refit-final``,
build folder ``build/afyon_cabac_refit``): it cuts the strip off the die,
lays the tracks again from the new edge, moves every south pin up with the
edge at its own x and routes only those pins' nets again. Every cell, clock
tree and other wire of the base stays where it is, because the strip held no
rows, cells or wires but the south pins' (the ECO stops if anything else
reaches into it).

The refit's die is the base's without the strip, in the same frame: its south
edge moves up from 0 to 8.64 um and its other edges stay. The core, the rows,
the lanes, the power grid and the north, west and east pins therefore keep
their coordinates, and every south pin keeps its x and moves up by 8.64 um.
You can place the refit at the base's origin, and only the RD cost block's
side changes.

================================ ========================= ================
Item                             Refit                     Limit
================================ ========================= ================
Top die                          1,173.204 × 159.300 um,   south strip of
                                 from y = 8.64 um          5% given away
Aspect                           7.36 to 1                 about 7 to 1
Lane utilization                 65.9%, lanes unchanged    at most 66%
Pins                             north, west, east same;   as the base
                                 south moved 8.64 um up
================================ ========================= ================

The refit's final netlist is proved against the RTL and against the base's
final netlist (``make refit-eq``), and sign-off holds it to the base's logic
and pin order (``signoff run signoff/afyon_cabac.toml -D revision=refit``,
whose ``[frozen]`` table starts from the base's final layout). ``make views``
writes the refit's views into ``build/views/afyon_cabac_refit`` with a table
of every signal pin's coordinates in both revisions
(``pin_comparison.rpt``).

Late changes as an ECO
----------------------

The five event counters are read-clear in the RTL from release 1.3 on (the
*Afyon-CABAC interface*, "Register map"). Release 1.2 made that change as a
metal-only ECO on both revisions, which the chip took, and its record is in
``runs/eco.rst``. A new mask set is implemented from RTL, so release 1.3
carries the change in ``rtl/cabac_regs.v``, the testbench and its cases, and
the ECO's patches and sign-off configurations are retired.

The ECO procedure stays for the next change that must be made in metal.
``eco/`` then holds the change as patches to the RTL, the testbench and its
cases, and ``make eco-sources`` applies them to a copy of the sources in
``build/eco/src``, so that the frozen sources stay as they are and ``make``
still rebuilds the base. ``make eco-synth``, ``make eco-eq`` and
``make eco-bench`` synthesize, prove and simulate that copy. The patch on the
layout is written on the base netlist's own nets by a generator on the
pattern of ``flow/eco_patch.py`` (release 1.2's, which finds the nets by
their function over random register states and maps the patch onto the
spare cells' types only). The ECO stage (``flow/eco_spares.tcl``,
``make eco-final``) places each gate on the nearest free spare of its type
to the cells that its output ends at, moves the pins and routes the touched
nets again, and adds, removes, moves or resizes no cell. Its results go to
``build/afyon_cabac_eco`` and ``build/afyon_cabac_refit_eco``, with views
from ``make eco-views``, and each ECO revision needs a sign-off
configuration of its own with a ``[frozen]`` table that starts from the
revision's final layout.
