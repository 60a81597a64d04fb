Afyon-CABAC integration notes
=============================

Afyon-CABAC is delivered as one hardened block, ``afyon_cabac``, in two
revisions: the base, and the refit, which gives the RD cost block a strip
along the south edge. Release 1.2 delivered each revision with the
read-clear ECO applied in metal. From release 1.3 on, the read-clear
counters are in the RTL, the core clock runs at 1.2 GHz, and the chip takes
the base and the refit themselves (see "Changes in release 1.3"), and
release 1.4 mends two faults of the lane's fork (see "Changes in release
1.4"). Both
revisions contain the same netlist, the same eight lane
partitions (``cabac_lane``, placed as ``u_lane0`` to ``u_lane7``) and the same
clock trees and power grid. This guide is for the team that places the block
in the encoder. It covers the views, the outline and pins, the clocks, the
power, the ports, the resets and scan, and what the block does not do.

What is seen at the ports and in the registers is specified in the
*Afyon-CABAC interface*. The plan, with its floorplan and clocking, is the
*Afyon-CABAC specification*.

Views
-----

``make views`` writes the views of each level and revision into
``build/views/cabac_lane``, ``build/views/afyon_cabac`` (base) and
``build/views/afyon_cabac_refit`` (refit). It needs the routed layouts of
``make final``. Inside the encoder you need only the top's views; the lane's
views are there for timing or checking a lane on its own.

================================ ==============================================
File                             Use
================================ ==============================================
``LEVEL.lef``                    abstract for placement and routing: outline,
                                 pins and obstructions on every layer used
``LEVEL.gds``                    layout, the standard cells' and, at the top,
                                 the lanes' layout merged in
``LEVEL.def``, ``LEVEL.odb``     routed layout, as DEF and as the router's
                                 database
``LEVEL.v``                      final netlist with the scan chains, the clock
                                 trees and the repair buffers
``LEVEL_CORNER.lib``             timing model for SS, FF and TT, each written
                                 in a session with that corner alone
``LEVEL_CORNER.spef``            extracted parasitics of the same layout (the
                                 extraction rules have one model, so the three
                                 files hold the same wires)
``LEVEL.MODE.CORNER.sdc``        hand-off constraints of ``func`` and
                                 ``shift`` at SS, FF and TT, which need no
                                 procedure of the project (see below)
``pin_comparison.rpt``           refit only: every signal pin of both revisions
                                 with its coordinates
================================ ==============================================

The timing models are written from the constraints without the driving cells,
so an arc does not contain the driver of the clock port. The SRAMs have a
typical view only, which the constraints derate by 10% in both directions at
every corner, so every figure below that includes the SRAMs' timing is an
estimate.

Placing the block
-----------------

============================ ========================== ==========================
Item                         Base                       Refit
============================ ========================== ==========================
Die, in the block's frame    (0, 0) to (1,173.204,      (0, 8.640) to (1,173.204,
                             167.940) um                167.940) um
Size                         1,173.204 x 167.940 um     1,173.204 x 159.300 um
LEF                          ``SIZE 1173.204 BY         ``ORIGIN 0 -8.64``,
                             167.94``                   ``SIZE 1173.204 BY 159.3``
Metal used                   M1 to M7                   M1 to M7
Supply pins                  VDD and VSS on M7          the same
============================ ========================== ==========================

The refit is the base without its southmost 8.64 um. It keeps the base's
coordinate frame: its die starts at y = 8.64 um, and every shape, cell and
north, west and east pin has the same coordinates as in the base. Its LEF
therefore carries ``ORIGIN 0 -8.64``, which puts the placement point at the
die's lower-left corner. To swap the base for the refit without moving any
north, west or east pin:

* in DEF, place the refit 8.64 um higher than the base (for the base at
  (X, Y), the refit goes at (X, Y + 8.64)) in the same orientation, so that its
  south edge rises by 8.64 um and the strip below it is free;
* in GDS, place the refit's cell at the base's origin (X, Y), because its
  layout is drawn in the base's frame.

South pins keep their x coordinates and order, and move up by 8.64 um with
the edge. ``pin_comparison.rpt`` lists every pin of both revisions.

Pins stand on the die edge, vertical pins (north and south) on M5 and
horizontal pins (west and east) on M4, each 0.084 um deep:

====== ======================================================================
Edge   Pins
====== ======================================================================
North  ``cand_valid``, ``cand_data``, ``cand_ready``, over the middle fifth
South  ``res_valid``, ``res_data``, ``res_ready``, ``cmt_valid``,
       ``cmt_data``, over the middle tenth
West   ``scan_en`` and ``scan_in``, then ``rst_reg_n``, ``clk_reg`` and
       the register port, ``clk`` at mid-height, ``rst_n`` above it; all at
       least 12 um above the base's south edge
East   ``scan_out``, low on the edge, at least 12 um above the base's south
       edge
====== ======================================================================

The block routes signals on M2 to M7 and has power straps on M5, M6 and M7
over the whole die, including the lanes. The LEF obstructs M1 to M7 over the
whole outline, so your router reaches the pins at the edge and crosses the
block on M8 and M9 only. The lanes inside use M1 to M5, and the top's wires
and straps pass over them on M6 and M7. Keep your own cells and wires on M1
to M7 outside the outline.

Clocks
------

``clk`` (833 ps) and ``clk_reg`` (5 ns) enter at their west pins. ``clk`` runs
on an M6 and M7 trunk to the centre of the die, where a balanced tree serves
the eight lane clock pins and the top's registers; each lane has its own tree
behind its pin. ``clk_reg`` has a small tree in the west margin. The figures
below are the clock arrival at the registers, measured from the pin, by flat
timing across the hierarchy with every lane's netlist and parasitics
(``make flat-timing`` on release 1.4's layout, run 38). They hold for both
revisions, whose trees are the same.

=========== ======== ====================== ====================== =============
Clock       Corner   Mean arrival           Spread (min to max)    Registers
=========== ======== ====================== ====================== =============
``clk``     SS       630.6 ps               606.4 to 656.1 ps      101,073
``clk``     FF       441.9 ps               424.9 to 468.1 ps      101,073
``clk_reg`` SS       139.5 ps               139.1 to 140.2 ps      65
``clk_reg`` FF       98.5 ps                98.1 to 100.5 ps       65
=========== ======== ====================== ====================== =============

The block's own skew on ``clk``, lanes and top together, is 49.7 ps at SS
and 43.3 ps at FF, within the 120 ps that the specification allows. The
top's own registers sit 6.0 ps after the mean at SS. The SRAMs' clock pins
arrive within the same spread (618.1 to 639.5 ps at SS).

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin, so the insertion delay does not eat them. In return,
your registers on the other side of each port must be clocked at that mean
arrival: balance your tree so that the block's ``clk`` pin leads your
registers by 630.6 ps at SS and 441.9 ps at FF. Any difference between your
registers and the block's mean comes out of the port budgets below. The
block's port registers sit within 41.65 ps (5% of the period) of the mean.

In shift mode both clocks come from the tester at 100 MHz, in phase, and are
timed together. Chain 15 passes from ``clk`` flip-flops to ``clk_reg``
flip-flops through a lockup latch, which holds the last ``clk`` bit for half a
cycle, so the two trees need not be balanced against each other.

Power
-----

The block has one supply, VDD (0.63 V at SS) and VSS. Its supply pins are the
M7 straps: 0.544 um wide at a 10.8 um pitch, 109 pin shapes for each net
along the whole height. The grid below them has M6 straps (0.288 um, 5.4 um
pitch), M5 straps (0.12 um, 5.4 um pitch) and M1 and M2 followpins; each lane
joins its M5 supply pins to the top's M6 straps. Connect the M7 straps from
M8 over the whole block.

The specification allows 3% static drop per rail at SS (18.9 mV), and shares
it between the levels because their drops add: 2.0% (12.6 mV) inside a lane
and 1.0% (6.3 mV) in the top's grid. Sign-off measures each share with ideal
supplies at that level's pins. Your grid's drop up to the block's M7 pins
comes on top of these, so your own budget must leave the block its full 3%.
Each SRAM is taken at 2.0 mW, as the specification says.

Ports
-----

The budgets that the block assumes of its neighbours are the time outside
the block, counted from the mean clock arrival. From release 1.3 on, the core
port budgets are shares of the ``clk`` period, because the neighbouring blocks
run on the same clock. At 952 ps they were the specification's 430, 380 and
500 ps, and at 833 ps they are as below. Every ``-min`` delay is 0, the
driving cell is ``BUFx2_ASAP7_75t_L`` and the load is 10 fF.

=============================================== ======= =======================
Ports                                           Clock   Budget outside, func
=============================================== ======= =======================
``cand_valid``, ``cand_data`` (in)              clk     376.25 ps (45.168%)
``cand_ready`` (out)                            clk     376.25 ps (45.168%)
``res_valid``, ``res_data`` (out)               clk     332.5 ps (39.916%)
``res_ready`` (in)                              clk     332.5 ps (39.916%)
``cmt_valid``, ``cmt_data`` (in)                clk     437.5 ps (52.521%)
``reg_*`` (in and out)                          clk_reg 2.0 ns
``scan_in``, ``scan_out[14:0]``                 clk     333.2 ps (40%)
``scan_out[15]``                                clk_reg 333.2 ps (40%)
=============================================== ======= =======================

In shift mode every port gets 4.0 ns. ``res_ready`` drives the load enable of
the result output stage directly, so your receiver must produce it early: the
block leaves about 500 ps of the cycle for it inside. ``rst_n`` and
``rst_reg_n`` are asynchronous and bounded to one core period (833 ps) into
their synchronizers.

The handshakes are specified in the *Afyon-CABAC interface*: the
valid/ready rules of the candidate and result ports, the four-phase register
port handshake, and the sender's rules for commits and releases (each beat
gets exactly one commit or release, after its result has left the block; a
beat's lane needs a commit or release before the sender waits for a third
result from that lane, or for the result of any beat sent after that third
beat; full rate needs each commit within 17 − 2h cycles of ``res_valid``).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints (``constraints/LEVEL.MODE.sdc``) place each budget
on the mean clock arrival with a procedure of the sign-off command, which you
do not have. Use ``LEVEL.MODE.CORNER.sdc`` from the views instead. In them
every budget is a number against the clock at the port, for one corner:

* an input's maximum delay adds the late arrival of the register that stands
  for the mean, its minimum delay the early arrival;
* an output's maximum delay subtracts the early arrival, its minimum delay
  the late arrival, and both keep the credit of the clock path from the pin
  to the first branch of the tree, which every register shares.

The header of each file names the register and its arrivals. Every other
constraint is the project's, unchanged. ``make views`` reads each file back
in a session without the procedure, and fails if a constraint there matches
other objects than the project's, if any port or the design gets more slack
than with the project's constraints, or if any slack is negative.

The slacks are the same within 0.01 ps except at ports whose registers share
more of the clock tree with the standing register than the trunk. There the
project's constraints take common-path credit deeper in the tree than one
number can carry, and the hand-off slack is lower (function mode, release
1.4's layout, run 38):

=============== =============================== =================================
Level           Figures lower                   Largest difference
=============== =============================== =================================
``cabac_lane``  154 to 634 of 2,122             24.3 ps at SS, 2.0 at FF, 2.5 at
                                                TT
``afyon_cabac`` 226 to 251 of 1,252, both       53.1 ps at SS, 25.5 at FF,
                revisions                       34.0 at TT
=============== =============================== =================================

At the top these are outputs (``res_*``, ``cand_ready``, ``reg_rdata`` and
``scan_out``, ``res_data`` the worst), and in the lane ``scan_out`` is the
worst. Every slack with the hand-off constraints is positive: at least
+16.4 ps setup at SS (+18.8 ps in the refit) and +13.2 ps hold at FF
(+12.1 ps in the refit) at the top, and +16.9 ps and +3.1 ps in the lane.
The list of each is in ``handoff_check/`` of the views.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside
the block. Each clears only its own clock domain.

============= ==================== =============================================
Reset         Minimum low time     Ports ready again
============= ==================== =============================================
``rst_n``     8 ``clk`` cycles     from the third ``clk`` edge after it rises
``rst_reg_n`` 4 ``clk_reg`` cycles from the third ``clk_reg`` edge after it
                                   rises
============= ==================== =============================================

Assert both at power-up. The context sets in the SRAMs are not cleared by
either reset, so the first beat for each set must have its init flag set. The
*Afyon-CABAC interface* gives what each reset does to transfers in flight.

Scan
----

The block has 16 chains, all full scan, with ``scan_en`` at 1 in shift mode
and 0 in functional mode. Chain c enters at ``scan_in[c]`` on the west edge,
passes segment c of every lane from ``u_lane0`` to ``u_lane7``, then the top's
own flip-flops, and leaves at ``scan_out[c]`` on the east edge. The scan flops
have only an inverted output, so some chains invert.

=========== ============= ================ ======== =================
Chains      Length        Top flip-flops   Lanes    Output
=========== ============= ================ ======== =================
0 to 8      6,324         84               8 x 780  as shifted in
9 to 14     6,315         83               8 x 779  inverted
15          6,316 and a   84               8 x 779  as shifted in
            lockup latch
=========== ============= ================ ======== =================

Chain 15 ends with its ``clk`` flip-flops, the lockup latch
``scan_lockup_15`` and the 65 ``clk_reg`` flip-flops, in that order. The
order of every chain is in ``flow/scan/afyon_cabac.chains`` and
``flow/scan/cabac_lane.chains``, and both revisions use it. Shift at up to
100 MHz with both clocks in phase. ``make scan-shift`` shifts a pattern
through every chain of both revisions' final netlists.

Changes from release 1.0
------------------------

Release 1.1 recovers power with every target of release 1.0 held. The lane's
register enables are clock gates, the dispatcher's two data registers load
only with a beat that they keep and sit behind clock gates, cells with setup
room are RVT, and the top's clock trunk is no longer buffered by repair. The
ports, registers and resets behave as in release 1.0. If you placed release
1.0, these are the figures that differ (whole sign-off runs and ``make
flat-timing`` on release 1.1's layout):

=================================== =================== ======================
Figure                              Release 1.0         Release 1.1
=================================== =================== ======================
Lane mean clock arrival, SS and FF  198 ps, 130 ps      206.0 ps, 133.9 ps
Block mean ``clk`` arrival, SS, FF  699.0 ps, 458.2 ps  634.9 ps, 442.4 ps
Skew across the hierarchy, SS, FF   54.1 ps, 45.8 ps    66.3 ps, 48.8 ps
Port registers from the mean        7.3 ps              14.6 ps
Lane static drop                    0.47%               0.51%
Top static drop (VDD, VSS)          0.78%, 0.73%        0.64%, 0.53%
Block power, workload at SS         156.2 mW            126.8 mW
Block power, full-load window       196.8 mW            170.3 mW
=================================== =================== ======================

The block's mean arrival moved 64.1 ps earlier at SS and 15.8 ps earlier at
FF, so balance your tree to the new figures. The scan chains keep their
lengths, and the top's share of each chain was stitched again in a new
order (``flow/scan/afyon_cabac.chains``).

Changes in release 1.2
----------------------

Release 1.2 puts spare cells into every level and carries one functional
change to both revisions as a metal-only ECO. What the chip takes are the
ECO revisions: the base with the ECO (``build/views/afyon_cabac_eco``) and
the refit with the ECO (``build/views/afyon_cabac_refit_eco``), which ``make
views`` writes as it writes the revisions' views, with the refit's pin
comparison against the base's ECO (``pin_comparison.rpt``). Their outlines,
pins, supply pins and clock trees are those of the revisions without the ECO.

For software, the five event counters (``BEATS``, ``RESULTS``, ``COMMITS``,
``DROPPED`` and ``MASKED``) become read-clear: a read returns the count and
restarts the counter at that cycle's events, so reading a counter at any
interval gives every event once. You no longer need a write to clear a
counter, and the read and clear sequence that lost events between its two
accesses is not needed. A write still clears. The *Afyon-CABAC interface*,
"Register map", gives the access types.

The ECO changes the metal and via masks M2 to M5 and V1 to V4 of the base,
and M2 to M4 and V1 to V3 of the refit. It holds every base layer (no cell,
fill or pin moves), M1, the supply wiring and the upper masks (M6, M7, V5
and V6 on the base; M5 to M7 and V4 to V6 on the refit). The ECO's record
(``runs/eco.rst``) lists the gates and the spares that they took.

The spares lie in clusters of twelve LVT cells (two INVx1, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AOI22x1, XOR2x1, BUFx2, SDFHx1 and their own tie cells),
named ``spare_NNN_KIND``: 87 on a grid over each lane and 57 at the top, of
which 24 sit next to the register file's counters (*Afyon-CABAC
specification*, "Spare cells"). A later metal-only fix can use them with the
same ECO stage (``flow/eco_spares.tcl``) and a patch in the same form. A
spare flop that a fix uses must join the clock tree, which that fix's
``[frozen]`` table lists, and stays off the scan chains.

The block's clock arrived earlier than in release 1.1, because the lane's
tree was built again around its spares (``make flat-timing`` on release
1.2's layout, run 30, and again in its release run, run 32; the ECO changes
no clock net):

=================================== =================== ======================
Figure                              Release 1.1         Release 1.2
=================================== =================== ======================
Block mean ``clk`` arrival, SS, FF  634.9 ps, 442.4 ps  600.2 ps, 422.5 ps
Skew across the hierarchy, SS, FF   66.3 ps, 48.8 ps    64.3 ps, 55.7 ps
Port registers from the mean, SS    20.3 ps             17.9 ps
=================================== =================== ======================

The mean moved 34.7 ps earlier at SS and 19.9 ps earlier at FF, more than the
5 ps that the plan allowed without notice, so this is an interface change.

Changes in release 1.3
----------------------

Release 1.3 is the 1.2 GHz speed grade for a new mask set. The outline,
pins, supply pins, layers and both revisions are as in release 1.2, and
the chip takes the base and the refit themselves, because the read-clear
counters are now in the RTL and no ECO revision is delivered.

**Clock.** ``clk`` runs at 833 ps (1.2 GHz). ``clk_reg``, scan shift and
the register port's budgets are unchanged. ``rst_n`` and ``rst_reg_n`` are
bounded to one core period. Balance your tree to these figures (``make
flat-timing`` on run 36's layout and in release 1.3's release run, run 37):

=================================== ====================== ===================
Figure                              Release 1.2 (952 ps)   Release 1.3 (833 ps)
=================================== ====================== ===================
Block mean ``clk`` arrival, SS, FF  600.2 ps, 422.5 ps     609.7 ps, 427.7 ps
Skew across the hierarchy, SS, FF   64.3 ps, 55.7 ps       55.3 ps, 47.7 ps
Port registers from the mean, SS    17.9 ps                25.5 ps
=================================== ====================== ===================

The mean is 9.5 ps later at SS and 5.2 ps later at FF than in release 1.2,
which is an interface change.

**Ports.** The core port budgets are shares of the period (see "Ports"):
376.25 ps at the candidate port, 332.5 ps at the result port and 437.5 ps
at the commit port, in place of 430, 380 and 500 ps. The scan ports keep
40% of the period. The handshakes and the field layouts are unchanged.

**Power.** The power goals are energy per core cycle: at most 134.23 pJ for
the block, 6.664 pJ for a lane's logic and 5.141 pJ for the top's own logic
(release 1.1's 141.0, 7.0 and 5.4 mW at 952 ps). At 833 ps the block draws
more power than at 952 ps, because the same work is done in less time.
The measured figures are in ``runs/speed_grade.rst`` and the README.

**Registers.** The five event counters are read-clear in every revision,
as release 1.2's ECO revisions were. A read returns the count and restarts
the counter at that cycle's events, and a write clears it and keeps its
cycle's events. A read that ``rst_reg_n`` abandons may or may not have
restarted its counter (the *Afyon-CABAC interface*, "Register map" and
"Resets").

Changes in release 1.4
----------------------

Release 1.4 is release 1.3 with two faults of the lane's fork mended. The
clock, ports, budgets, outline, pins, power grid and registers are as in
release 1.3.

**Function.** A core reset that falls while a lane writes a commit's set no
longer leaves the set part old and part new: the write finishes and every
set keeps a whole state. With ``COPIES`` other than 4 (not the delivered
configuration), a commit whose winner was in a batch that ``RELEASE`` freed
is now dropped and counted, so every commit is written or dropped and
counted. The *Afyon-CABAC interface* also states more of what the sender can
rely on: the commit deadline for full rate is 17 − 2h cycles, a beat for a
lane without credit is taken and holds the port, and the register port's
access length and the repeat of a write across a core reset are given.

**Clock.** The layout was built again, and the tree builder balanced the
top's registers against the new lanes' arrival (``make flat-timing``, run
38):

=================================== ====================== ===================
Figure                              Release 1.3            Release 1.4
=================================== ====================== ===================
Block mean ``clk`` arrival, SS, FF  609.7 ps, 427.7 ps     630.6 ps, 441.9 ps
Skew across the hierarchy, SS, FF   55.3 ps, 47.7 ps       49.7 ps, 43.3 ps
Port registers from the mean, SS    25.5 ps                25.5 ps
=================================== ====================== ===================

The mean is 20.9 ps later at SS and 14.2 ps later at FF than in release
1.3, which is an interface change. Balance your tree to the new figures.

Limitations
-----------

* A context set holds 32 contexts, of which the binarized syntax elements
  use 16. The other 16 are reserved: they are initialized, forked, held and
  written back like the others, but no bin codes them, so no count or test
  can observe them.
* A reference list can have at most eight active entries, and
  MaxNumMergeCand is at most 6, because a candidate has 88 bits (the
  *Afyon-CABAC interface*, "Beat layout").
* The SRAMs have a typical view only, derated by 10% at every corner. Every
  timing figure on a path through an SRAM, and the power and IR figures that
  count the SRAMs at 2.0 mW each, are estimates.
* The SRAMs hold unknown data after power-up, and no reset clears them.
